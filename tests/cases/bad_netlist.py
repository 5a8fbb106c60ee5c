#!/usr/bin/env python3
# ==============================================================================
# bad_netlist.py : a layout netlist with one gate changed
# ==============================================================================
# Deliberate test input for the equivalence step: the first two-input AND of
# the netlist becomes an OR, so the proof must fail.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"\bAND2x2_ASAP7_75t_([RL])\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
if count != 1:
    sys.exit("bad_netlist.py: no AND2x2 cell to change")
open(target, "w").write(text)
