#!/usr/bin/env python3
# ==============================================================================
# ci_run.py : CI steps side by side within a core budget
# ==============================================================================
import argparse
import os
import signal
import subprocess
import sys
import time


def parse_plan(words):
    if len(words) % 3:
        sys.exit("ci: the plan must hold step, cores and after for every step")
    steps = []
    for index in range(0, len(words), 3):
        name, cores, after = words[index:index + 3]
        after = [] if after == "-" else after.split(",")
        steps.append({"name": name, "cores": int(cores), "after": after})
    names = [step["name"] for step in steps]
    for step in steps:
        for other in step["after"]:
            if other not in names[:names.index(step["name"])]:
                sys.exit(f"ci: {step['name']} comes after {other}, which is not an earlier step")
    return steps


def last_line(log):
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        return "no log"
    lines = [line for line in lines if line.strip() and not line.startswith("make")]
    return lines[-1][:100] if lines else "no output"


def tail(log, count):
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        return []
    return lines[-count:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", default="make")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("plan", nargs="+")
    arguments = parser.parse_args()

    steps = parse_plan(arguments.plan)
    os.makedirs(arguments.logs, exist_ok=True)
    waiting = list(steps)
    running = {}
    printed = 0
    passed = failed = 0
    start = time.time()

    # Every step runs in a session of its own, so an interrupt stops it whole
    def stop(signum, frame):
        for step in running.values():
            try:
                os.killpg(step["process"].pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        sys.exit(128 + signum)

    signal.signal(signal.SIGINT, stop)
    signal.signal(signal.SIGTERM, stop)

    while waiting or running:
        # Start what is ready, in plan order, while cores are free. A step
        # larger than the budget starts alone.
        used = sum(step["cores"] for step in running.values())
        for step in list(waiting):
            results = [other.get("result") for other in steps if other["name"] in step["after"]]
            if None in results:
                continue
            if "FAIL" in results:
                missing = [name for name, result in zip(step["after"], results) if result == "FAIL"]
                step["result"] = "FAIL"
                step["seconds"] = 0
                step["note"] = f"not run: {', '.join(missing)} failed"
                waiting.remove(step)
                continue
            if running and used + step["cores"] > arguments.cores:
                continue
            step["log"] = os.path.join(arguments.logs, step["name"] + ".log")
            step["begin"] = time.time()
            with open(step["log"], "w") as handle:
                step["process"] = subprocess.Popen(
                    [arguments.make, "--no-print-directory", "ci-step-" + step["name"],
                     f"THREADS={step['cores']}"],
                    stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            running[step["name"]] = step
            waiting.remove(step)
            used += step["cores"]

        time.sleep(1)
        for name, step in list(running.items()):
            if step["process"].poll() is None:
                continue
            step["seconds"] = round(time.time() - step["begin"])
            step["result"] = "pass" if step["process"].returncode == 0 else "FAIL"
            step["note"] = last_line(step["log"])
            del running[name]

        # Lines keep the plan's order
        while printed < len(steps) and "result" in steps[printed]:
            step = steps[printed]
            if step["result"] == "pass":
                passed += 1
            else:
                failed += 1
                for line in tail(step.get("log", ""), 15):
                    print("    " + line)
            where = f", log in {step['log']}" if "log" in step else ""
            cores = f"{step['cores']} core" + ("s" if step["cores"] != 1 else "")
            print(f"ci {step['name']}: {step['result']} in {step['seconds']} s on {cores} ({step['note']}){where}",
                  flush=True)
            printed += 1

    print(f"ci: {passed} passed, {failed} failed in {round(time.time() - start)} s", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
