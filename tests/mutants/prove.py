#!/usr/bin/env python3
# ==============================================================================
# prove.py : equivalence proofs of mutants against the RTL
# ==============================================================================

import argparse
import subprocess
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
TIME_LIMIT_S = 1800


def edited_copy(proof, edits, folder):
    """Copy the proof's files into folder with the edits applied; return the file list."""
    texts = {name: (REPOSITORY / name).read_text() for name in proof["files"]}
    for edit in edits:
        count = texts[edit["file"]].count(edit["from"])
        if count != 1:
            raise ValueError(f"{edit['file']}: the text to change occurs {count} times, not once: {edit['from']!r}")
        texts[edit["file"]] = texts[edit["file"]].replace(edit["from"], edit["to"])
    paths = []
    for name, text in texts.items():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        paths.append(path)
    return paths


def read_design(proof, paths, name):
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    sources = " ".join(str(path) for path in paths)
    return [
        f"read_slang --ignore-assertions {parameters} --top {proof['top']} {sources}",
        f"hierarchy -top {proof['top']}",
        "proc",
        "flatten",
        "memory",
        f"rename {proof['top']} {name}",
        f"design -stash {name}",
    ]


def run(command, log, cwd):
    """Exit code of the command, or None after the time limit or when it cannot start."""
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIME_LIMIT_S).returncode
        except (subprocess.TimeoutExpired, FileNotFoundError) as error:
            handle.write(f"prove: {error}\n")
            return None


def prove(proof, edits, work):
    """Return 'equivalent', 'different' or a reason why there is no answer."""
    work.mkdir(parents=True, exist_ok=True)
    gold = [REPOSITORY / name for name in proof["files"]]
    gate = edited_copy(proof, edits, work / "gate")
    script = read_design(proof, gold, "gold") + read_design(proof, gate, "gate") + [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
    ]

    if proof["method"] == "equiv":
        script += [
            "equiv_make gold gate equiv",
            "hierarchy -top equiv",
            "equiv_simple -undef",
            "equiv_induct -undef",
            "equiv_status",
        ]
        (work / "proof.ys").write_text("\n".join(script) + "\n")
        status = run(["yosys", "-q", "-l", "proof.log", "proof.ys"], work / "yosys.out", work)
        log = (work / "proof.log").read_text() if (work / "proof.log").exists() else ""
        if status != 0:
            return f"yosys failed (exit {status}), see {work}"
        if "Equivalence successfully proven!" in log:
            return "equivalent"
        if "unproven $equiv cells" in log:
            return "different"
        return f"no verdict in {work}/proof.log"

    if proof["method"] != "miter":
        return f"unknown method {proof['method']}"

    # Zero start in both copies, as the mutants check takes it
    script += [
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "setundef -zero -init",
        "write_rtlil miter.il",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    status = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "yosys.out", work)
    if status != 0:
        return f"yosys failed (exit {status}), see {work}"
    (work / "proof.sby").write_text(
        "[options]\nmode prove\n\n[engines]\nabc pdr\n\n"
        "[script]\nread_rtlil miter.il\nprep -top miter\n\n[files]\nmiter.il\n")
    status = run(["sby", "-f", "proof.sby"], work / "proof.log", work)
    log = (work / "proof.log").read_text()
    if status == 0 and "DONE (PASS" in log:
        return "equivalent"
    if status == 2 and "DONE (FAIL" in log:
        return "different"
    return f"no answer (sby exit {status}), see {work}/proof.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="proofs to run, all by default")
    parser.add_argument("--fault", action="store_true", help="run the observable changes, which must fail")
    parser.add_argument("--build", default=str(REPOSITORY / "build" / "mutants"))
    arguments = parser.parse_args()

    proofs = tomllib.loads((Path(__file__).parent / "proofs.toml").read_text())["proof"]
    unknown = set(arguments.names) - {proof["name"] for proof in proofs}
    if unknown:
        print(f"prove: no proof named {', '.join(sorted(unknown))}")
        return 1
    selected = [proof for proof in proofs if not arguments.names or proof["name"] in arguments.names]

    expected = "different" if arguments.fault else "equivalent"
    failures = 0
    for proof in selected:
        kind = "fault" if arguments.fault else "change"
        work = Path(arguments.build).resolve() / f"{proof['name']}.{kind}"
        missing = [need for need in proof.get("requires", [])
                   if need["text"] not in (REPOSITORY / need["file"]).read_text()]
        if missing:
            verdict = f"the design no longer shows {missing[0]['file']}: {missing[0]['text'].strip()[:60]!r}"
        else:
            try:
                verdict = prove(proof, proof[kind], work)
            except ValueError as error:
                verdict = str(error)
        passed = verdict == expected
        failures += not passed
        print(f"{proof['name']} ({kind}): {verdict}{'' if passed else f', expected {expected}'}")

    print(f"{len(selected) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
