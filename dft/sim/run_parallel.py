#!/usr/bin/env python3
# ====================================================================
# run_parallel.py  Simulation runs side by side
# ====================================================================

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def main():
    parser = argparse.ArgumentParser(description="Runs of one simulation command side by side")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--timeout", type=int, required=True, help="seconds a run")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--command", required=True,
                        help="command, where {run} stands for the run's name and {FIELD} for its FIELD=VALUE")
    parser.add_argument("runs", help="one run a line: name, FIELD=VALUE words and run arguments")
    args = parser.parse_args()

    runs = []
    for line in open(args.runs):
        words = line.split("#", 1)[0].split()
        if words:
            runs.append((words[0], words[1:]))
    if not runs:
        sys.exit(f"{args.runs}: no runs")

    # A run that outlasts its time is killed, and its status says so
    def run(name, words):
        command = args.command.replace("{run}", name)
        extra = []
        for word in words:
            field = re.fullmatch(r"([a-z_]+)=(.*)", word)
            if field:
                command = command.replace("{" + field.group(1) + "}", field.group(2))
            else:
                extra.append(shlex.quote(word))
        if re.search(r"\{[a-z_]+\}", command):
            sys.exit(f"{name}: no value for {re.search(r'{[a-z_]+}', command).group(0)}")
        command += " " + " ".join(extra)
        start = time.monotonic()
        with open(f"{args.dir}/{name}.log", "w") as log:
            process = subprocess.Popen(command, shell=True, cwd=args.dir, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = "timeout"
        seconds = time.monotonic() - start
        with open(f"{args.dir}/{name}.status", "w") as out:
            out.write(f"exit {status} seconds {seconds:.1f}\n")
        return seconds

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        spent = sum(pool.map(lambda item: run(*item), runs))
    print(f"RUNS {len(runs)} runs, {args.jobs} side by side, wall {time.monotonic() - start:.0f} s, "
          f"simulator {spent:.0f} s in all")


if __name__ == "__main__":
    main()
