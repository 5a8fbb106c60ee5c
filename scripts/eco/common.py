# ==============================================================================
# common.py : failures and names of spare and revision cells
# ==============================================================================

import re

SPARE_NAME = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d\d)_low_(\d+)$")
ANY_TIE_NET = re.compile(r"^spare_(\d\d)_(low_\d+|high(_\d+)?)$")
REVISION = re.compile(r"^(.*u_revision\.gen_bit\[(\d+)\])\.u_tie_(high|low)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def kind_of(master):
    return VT_SUFFIX.sub("", master)


def spare_cells(design):
    return {name for name in design.pins if SPARE_NAME.match(name)}


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)
