# deliberate test bug: the first functional scan flop of the netlist takes
# its scan input from the output of spare_10_dff_1, an unused spare, as the
# stitch of release 1.2's first runs did. The scan check must name it.
# ==============================================================================
# spare_into_chain.py : netlist copy with a spare feeding a flop
# ==============================================================================

import re
import sys

SPARE = "spare_10_dff_1"
FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    spare = re.search(r"\b" + SPARE + r"\s*\((.*?)\);", text, re.S)
    output = spare and re.search(r"\.QN\(([^()]*)\)", spare.group(1))
    if not output:
        print(f"spare_into_chain: no QN connection of {SPARE}")
        return 1

    # First scan flop that is not a spare
    for match in FLOP.finditer(text):
        if not match.group(1).startswith("spare_"):
            break
    else:
        print("spare_into_chain: no functional scan flop")
        return 1
    end = text.index(";", match.end())
    body = text[match.end():end]
    changed, count = re.subn(r"\.SI\([^()]*\)", f".SI({output.group(1).strip()})", body)
    if count != 1:
        print(f"spare_into_chain: {match.group(1)} has {count} SI connections")
        return 1

    with open(target, "w") as handle:
        handle.write(text[:match.end()] + changed + text[end:])
    print(f"spare_into_chain: {match.group(1).strip()} SI now on {output.group(1).strip()} in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
