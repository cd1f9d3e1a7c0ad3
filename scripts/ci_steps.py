#!/usr/bin/env python3
# =============================================================================
# ci_steps.py    Runs the CI steps, chains side by side
# =============================================================================

import argparse
import collections
import os
import signal
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description="Run make steps in chains, several chains at once.")
    parser.add_argument("--chain", action="append", default=[], metavar="'STEP STEP ...'",
                        help="steps run one after another, in this order")
    parser.add_argument("--need", action="append", default=[], metavar="STEP:PREREQUISITE",
                        help="a step that runs only when its prerequisite passed; ignored for a step not listed")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--level", required=True, help="level of a step given without LEVEL/")
    parser.add_argument("--logs", required=True, help="folder of the step logs")
    parser.add_argument("--tail", type=int, default=30, help="lines of a failed step's log to print")
    parser.add_argument("make", nargs=argparse.REMAINDER, help="make command, after --")
    arguments = parser.parse_args()
    if arguments.make[:1] == ["--"]:
        arguments.make = arguments.make[1:]
    if not arguments.make:
        parser.error("no make command given")
    return arguments


def refuse(reason):
    print(f"FAIL  {reason}")
    print("0 passed, 1 failed in 0 s")
    return 1


def main():
    arguments = parse_arguments()
    chains = [chain.split() for chain in arguments.chain]
    steps = [step for chain in chains for step in chain]
    if not steps:
        return refuse("no CI step is given")
    if len(set(steps)) != len(steps):
        return refuse("a CI step is listed twice")

    # Each step waits for the one before it in its chain and for its needs
    previous = {}
    for chain in chains:
        for before, step in zip(chain, chain[1:]):
            previous[step] = before
    needs = collections.defaultdict(list)
    for pair in arguments.need:
        step, _, prerequisite = pair.partition(":")
        if step not in steps:
            continue
        if prerequisite not in steps:
            return refuse(f"{step} needs {prerequisite}, which is not listed")
        needs[step].append(prerequisite)

    os.makedirs(arguments.logs, exist_ok=True)

    def log_path(step):
        return os.path.join(arguments.logs, step.replace("/", ".") + ".log")

    def ready(step):
        return (step not in result and step not in running
                and (step not in previous or previous[step] in result)
                and all(need in result for need in needs[step]))

    # A stopped run stops the steps it started, with their tools
    def stop(signum, frame):
        raise SystemExit(128 + signum)

    signal.signal(signal.SIGTERM, stop)
    start = time.monotonic()
    result = {}
    running = {}
    try:
        while len(result) < len(steps):
            for step in steps:
                failed = [need for need in needs[step] if result.get(need) is False]
                if step not in result and step not in running and failed:
                    result[step] = False
                    print(f"FAIL  {step} (not run: {failed[0]} failed)", flush=True)

            for step in filter(ready, steps):
                if len(running) >= arguments.jobs:
                    break
                level, target = step.split("/", 1) if "/" in step else (arguments.level, step)
                with open(log_path(step), "w") as log:
                    process = subprocess.Popen(arguments.make + [f"LEVEL={level}", target], stdout=log,
                                               stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                               start_new_session=True)
                running[step] = (process, time.monotonic())
                print(f"----  {step}", flush=True)

            if not running:
                waiting = [step for step in steps if step not in result]
                if waiting:
                    print(f"FAIL  the steps {' '.join(waiting)} wait on each other")
                    result.update((step, False) for step in waiting)
                break

            time.sleep(1)
            for step, (process, began) in list(running.items()):
                if process.poll() is None:
                    continue
                del running[step]
                seconds = round(time.monotonic() - began)
                result[step] = process.returncode == 0
                if result[step]:
                    print(f"pass  {step} ({seconds} s)", flush=True)
                else:
                    with open(log_path(step)) as log:
                        tail = log.readlines()[-arguments.tail:]
                    sys.stdout.write("".join(f"      {line}" for line in tail))
                    print(f"FAIL  {step} ({seconds} s, exit {process.returncode}, {log_path(step)})", flush=True)
    finally:
        for process, _ in running.values():
            os.killpg(process.pid, signal.SIGTERM)

    passed = sum(1 for step in steps if result.get(step))
    failed = len(steps) - passed
    print(f"{passed} passed, {failed} failed in {round(time.monotonic() - start)} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
