# ==============================================================================
# revision.py : revision field tie pairs
# ==============================================================================

from collections import defaultdict

from .common import REVISION, fail


def revision_pairs(design):
    pairs = defaultdict(dict)
    for name in design.pins:
        match = REVISION.match(name)
        if match:
            pairs[int(match.group(2))][match.group(3)] = name
    return pairs


def revision_connected(design, pair):
    connected = []
    for side, name in pair.items():
        cell = design.cell(name)
        net = design.pins[name].get(cell.outputs[0])
        if net is not None and design.loads.get(design.resolve(net)):
            connected.append(side)
    if len(connected) != 1:
        fail(f"{design.label}: revision pair {sorted(pair.values())} has {len(connected)} cells connected")
    return connected[0]


def revision_edits(base, patched):
    base_pairs = revision_pairs(base)
    patched_pairs = revision_pairs(patched)
    if set(base_pairs) != set(patched_pairs):
        fail("the revision bits of the base and patched netlists differ in number")
    edits = []
    for bit in sorted(base_pairs):
        pair = base_pairs[bit]
        if set(pair) != {"high", "low"}:
            fail(f"revision bit {bit} of the base lacks a tie cell")
        now = revision_connected(base, pair)
        wanted = revision_connected(patched, patched_pairs[bit])
        if now == wanted:
            continue
        old, new = pair[now], pair[wanted]
        old_pin = base.cell(old).outputs[0]
        new_pin = base.cell(new).outputs[0]
        net = base.pins[old][old_pin]
        edits.append(("disconnect", old, old_pin))
        if new_pin in base.pins[new]:
            edits.append(("disconnect", new, new_pin))
        edits.append(("connect", new, new_pin, net))
    return edits
