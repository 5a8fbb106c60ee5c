#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : metal-only ECO edit list onto spare cells
# ==============================================================================

import argparse
import sys

from eco.common import Failure, fail, register_key, spare_cells
from eco.compare import Comparison, directed, exercise, verify
from eco.edits import NetEdits
from eco.evaluate import Words
from eco.liberty import Library
from eco.mapping import Mapping
from eco.netlist import apply_edits, load
from eco.output import (hpwl, read_edits, read_registers, spares_used, write_edits, write_netlist, write_registers,
                        write_report)
from eco.placement import Placement
from eco.revision import revision_edits

sys.setrecursionlimit(100000)


def parse_holds(items):
    holds = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: give NAME=0 or NAME=1")
        holds[name] = int(value)
    return holds


def read_blockers(path):
    blockers = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path} line {number}: want spare, pin and net, got {line.strip()}")
            spare, _, net = fields
            blockers.setdefault(spare.replace("\\", ""), set()).add(net.replace("\\", ""))
    return blockers


# ==============================================================================
# Commands
# ==============================================================================
def command_registers(args, library):
    patched = load(args.patched, library, "patched")
    patched_keys = {register_key(name) for name in patched.registers()}
    failed = False
    for path in args.base:
        base = load(path, library, path)
        spares = spare_cells(base)
        base_keys = {register_key(name) for name in base.registers() if name not in spares}
        missing = sorted(base_keys - patched_keys)
        added = sorted(patched_keys - base_keys)
        print(f"{path}: {len(base_keys)} registers, {len(spares)} spare cells; "
              f"patched: {len(patched_keys)} registers")
        for name in added:
            print(f"new {name}")
        for name in missing:
            print(f"FAIL register {name} of {path} is not in the patched netlist")
        failed |= bool(missing)
    if failed:
        return 1
    print("register names match")
    return 0


def command_check(args, library):
    words = Words(args.bits + args.directed, args.seed + "/check", parse_holds(args.hold), args.directed)
    base = load(args.base, library, "base")
    patched = load(args.patched, library, "patched")
    edits = read_edits(args.edits)
    register_map = read_registers(args.registers) if args.registers else {}
    # Directed patterns for the points where the base and the patched netlist
    # differ before the edits, whose new registers are the mapped spares
    before = Comparison(base, patched, words, args.skip_port)
    points = [change for change in before.changes()[0] if change[0] != "new"]
    words, counts = directed(base, patched, points, words, "check")
    print(f"{words.count} directed patterns for {len(points)} points that differ before the edits")
    changes, missing, _ = verify(base, patched, edits, register_map, words, args.skip_port)
    for name in missing:
        print(f"FAIL register {name} of the base is not in the patched netlist")
    for kind, name, _, reason in changes:
        print(f"FAIL {kind} {name} differs after the edits ({reason})")
    if changes or missing:
        return 1
    print(f"pass: {len(edits)} edits make the base match the patched netlist at every register and port")
    return 0


def command_patch(args, library):
    words = Words(args.bits + args.directed, args.seed, parse_holds(args.hold), args.directed)
    base = load(args.base, library, "base")
    patched = load(args.patched, library, "patched")
    placement = Placement(args.definition)
    print(f"read {len(base.pins)} base and {len(patched.pins)} patched instances")

    # Revision field
    revision = revision_edits(base, patched)
    revised = base.copy("revised base")
    apply_edits(revised, revision)

    comparison = Comparison(revised, patched, words, args.skip_port)
    changes, missing = comparison.changes()
    if missing:
        fail(f"{len(missing)} base registers are not in the patched netlist, first {missing[0]}")
    print(f"{len(comparison.base_registers)} base and {len(comparison.patched_registers)} patched registers, "
          f"{len(changes)} changed points")
    for kind, name, _, reason in changes:
        print(f"changed {kind} {name} ({reason})")

    # Patterns that reach the changed points, for the mapping
    words, counts = directed(revised, patched, changes, words, "map")
    comparison = Comparison(revised, patched, words, args.skip_port)
    changes_again, _ = comparison.changes()
    plain_points = {change[:2] for change in changes}
    directed_points = {change[:2] for change in changes_again}
    if plain_points != directed_points:
        fail("the changed points differ between plain and directed patterns; "
             + ", ".join(sorted(name for _, name in plain_points ^ directed_points)[:5]))
    print(f"{words.count} directed patterns for the mapping")

    # Mapping and net edits
    mapping = Mapping(revised, patched, placement, words, args.reach, comparison, read_blockers(args.blockers))
    mapped = mapping.run(changes)
    net_edits = NetEdits(mapping, revision)
    if mapped:
        net_edits.write(*mapped)
    working = revised.copy("working base")
    apply_edits(working, net_edits.edits[len(revision):])
    dead = net_edits.sweep(working)
    edits = net_edits.edits

    # The self-check draws its own patterns
    check_words = Words(args.bits + args.directed, args.seed + "/check", words.holds, args.directed)
    check_words, _ = directed(revised, patched, changes, check_words, "check")
    changes_after, missing_after, final = verify(base, patched, edits, mapping.register_map, check_words,
                                                 args.skip_port)
    exercised = exercise(revised, final, changes, check_words)
    blind = [name for kind, name, count in exercised if count == 0]
    failed = bool(changes_after or missing_after or blind)

    # Outputs
    write_edits(args.edits, edits, placement)
    if args.netlist:
        write_netlist(final.base_eval.design, args.netlist)
    if args.registers:
        write_registers(args.registers, mapping.register_map)
    touched = sorted({edit[3] for edit in edits if edit[0] == "connect"})
    lengths = hpwl(final.base_eval.design, touched, placement)
    spares = spares_used(mapping, base, edits)
    undriven = comparison.patched_eval.undriven | comparison.base_eval.undriven
    write_report(args.report, args, words.count, revision, changes, mapping, spares, dead, lengths, edits, undriven,
                 (missing_after, changes_after, exercised, check_words.bits, blind, failed))

    print(f"{len(mapping.gates)} gates mapped, "
          f"{len(spares)} spares used, {len(dead)} dead gates tied, {len(edits)} edits")
    long_nets = [net for net, (length, _, _) in lengths.items() if length > args.reach]
    if long_nets:
        print(f"{len(long_nets)} nets over {args.reach:g} um, listed in {args.report}")
    if failed:
        for kind, name, _, reason in changes_after[:10]:
            print(f"FAIL {kind} {name} differs after the edits ({reason})")
        for name in blind:
            print(f"FAIL no pattern tells {name} from the base, so its check is blind (raise --bits)")
        print(f"FAIL self-check, report in {args.report}")
        return 1
    print(f"self-check pass, wrote {args.edits} and {args.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO onto spare cells")
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--lib", nargs="+", required=True)
    common.add_argument("--patched", required=True)
    common.add_argument("--bits", type=int, default=4096, help="random patterns")
    common.add_argument("--directed", type=int, default=1024, help="patterns kept for the changed points")
    common.add_argument("--seed", default="eco")
    common.add_argument("--hold", action="append", default=None, help="NAME=0|1 on input ports")
    common.add_argument("--skip-port", action="append", default=None, help="outputs not compared")
    patch = commands.add_parser("patch", parents=[common])
    patch.add_argument("--base", required=True)
    patch.add_argument("--def", dest="definition", required=True)
    patch.add_argument("--blockers", required=True, help="routed nets over the spares' pins, from the layout")
    patch.add_argument("--edits", required=True)
    patch.add_argument("--report", required=True)
    patch.add_argument("--registers")
    patch.add_argument("--netlist", help="the base netlist with the edits, written")
    patch.add_argument("--reach", type=float, default=35.0)
    check = commands.add_parser("check", parents=[common])
    check.add_argument("--base", required=True)
    check.add_argument("--edits", required=True)
    check.add_argument("--registers")
    registers = commands.add_parser("registers", parents=[common])
    registers.add_argument("--base", nargs="+", required=True)
    args = parser.parse_args()
    if args.hold is None:
        args.hold = ["scan_en=0"]
    if args.skip_port is None:
        args.skip_port = ["scan_out*"]
    if args.bits % 64 or args.directed % 64:
        parser.error("--bits and --directed must be multiples of 64")
    try:
        library = Library(args.lib, args.bits + args.directed)
        return {"patch": command_patch, "check": command_check, "registers": command_registers}[args.command](
            args, library)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
