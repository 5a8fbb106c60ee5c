# deliberate test bug: scan_in[2] and scan_in[5] trade places where the
# netlist reads them, so chains 2 and 5, which have the same length and
# parity, each shift the other's stream. The scan check must fail both.
# ==============================================================================
# scan_in_swap.py : netlist copy with two scan inputs swapped
# ==============================================================================

import re
import sys

FIRST = "scan_in[2]"
SECOND = "scan_in[5]"


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Only pin connections, never the port declaration
    pattern = re.compile(r"\(\s*(" + re.escape(FIRST) + "|" + re.escape(SECOND) + r")\s*\)")
    found = pattern.findall(text)
    if sorted(found) != sorted([FIRST, SECOND]):
        print(f"scan_in_swap: expected one connection each of {FIRST} and {SECOND}, found {found}")
        return 1
    swapped = pattern.sub(lambda match: f"({SECOND if match.group(1) == FIRST else FIRST})", text)

    with open(target, "w") as handle:
        handle.write(swapped)
    print(f"scan_in_swap: {FIRST} and {SECOND} swapped in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
