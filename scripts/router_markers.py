#!/usr/bin/env python3
# ==============================================================================
# router_markers.py : markers left in the router's DRC reports
# ==============================================================================

import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:")
BOX = re.compile(r"^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)$")


def main():
    if len(sys.argv) < 2:
        sys.exit("router_markers: give the router's DRC reports")
    failed = False
    for path in sys.argv[1:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"router_markers: {error}")
        counts = collections.Counter()
        kind = None
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            if match := TYPE.match(line):
                kind = match.group(1)
            elif SOURCES.match(line):
                continue
            elif match := BOX.match(line):
                if kind is None:
                    sys.exit(f"router_markers: {path}:{number}: box without a violation type")
                counts[(kind, match.group(5))] += 1
            else:
                sys.exit(f"router_markers: {path}:{number}: unread line: {line.strip()}")
        total = sum(counts.values())
        print(f"{path}: {total} markers")
        for (kind, layer), count in sorted(counts.items()):
            print(f"  {kind:<24} {layer:<6} {count}")
        failed |= total > 0
    if failed:
        print("FAIL the router left markers")
        return 1
    print("router markers: none")
    return 0


if __name__ == "__main__":
    sys.exit(main())
