#!/usr/bin/env python3
# ====================================================================
# strobe_move.py  Fault record moved to a strobe that matches
# ====================================================================

import argparse
import re
import sys

RECORDED = re.compile(r"^RECORDED_STROBE pattern \d+ chain \d+ position \d+ expected (\S) seen (\S) ")
MISMATCH = re.compile(r"^MISMATCH pattern (\d+) chain (\d+) position (\d+) ")
LISTING = 10 ** 8


def records(path):
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            yield line.split()


def run_line(words, name, point, limit=None):
    line = (f"{name} +select={words[5]} +fault_site={words[1]} +fault_value={words[2]} +fault_from={words[6]}"
            f" +fault_pattern={words[7]} +fault_point={point}")
    return line + (f" +report_limit={limit}" if limit else "")


def pick(args):
    """First shift-frame record with a chain strobe that failed as recorded"""
    for words in records(args.chosen):
        if words[6] != "powerup" or not words[4].startswith("shift_") or not words[8].startswith("chain:"):
            continue
        try:
            log = open(f"{args.dir}/fault_{words[0]}.log", errors="replace").read().splitlines()
        except OSError:
            continue
        recorded = [RECORDED.match(line) for line in log if RECORDED.match(line)]
        if len(recorded) == 1 and recorded[0].group(1) != recorded[0].group(2):
            with open(args.out, "w") as out:
                out.write(" ".join(words) + "\n")
            with open(args.runs, "w") as out:
                out.write(run_line(words, "listed", words[8], LISTING) + "\n")
            return
    sys.exit(f"{args.chosen}: no shift-frame record on a chain that failed at its recorded strobe")


def move(args):
    """Nearest position of the same chain and unload whose expected bit
    is definite and that did not mismatch, with its good value and the
    cycle moved along"""
    words = next(records(args.out))
    _, chain, position = words[8].split(":")
    chain, position, pattern = int(chain), int(position), int(words[7])

    log = open(args.log, errors="replace").read().splitlines()
    if not any(line.startswith("CAPTURE_SIM ") for line in log):
        sys.exit(f"{args.log}: the listing run did not finish")
    failing = set()
    for line in log:
        match = MISMATCH.match(line)
        if match and int(match.group(1)) == pattern and int(match.group(2)) == chain:
            failing.add(int(match.group(3)))

    current = None
    unload = None
    for line in open(args.patterns):
        fields = line.split()
        if fields[:1] == ["pattern"]:
            current = int(fields[1])
        elif current == pattern and fields[:2] == ["unload", str(chain)]:
            unload = fields[2]
            break
    if unload is None:
        sys.exit(f"{args.patterns}: no unload of chain {chain} in pattern {pattern}")

    candidates = sorted(range(1, len(unload) + 1), key=lambda p: (abs(p - position), p))
    moved = next((p for p in candidates if p != position and p not in failing and unload[p - 1] in "01"), None)
    if moved is None:
        sys.exit(f"chain {chain} of pattern {pattern} has no definite bit that matches")

    # A lower position is strobed that many cycles later
    words[8] = f"chain:{chain}:{moved}"
    words[9] = unload[moved - 1]
    if len(words) > 12 and words[12] != "-":
        words[12] = str(int(words[12]) + position - moved)
    with open(args.out, "w") as out:
        out.write(" ".join(words) + "\n")
    with open(args.runs, "w") as out:
        out.write(run_line(words, f"fault_{words[0]}", words[8]) + "\n")
    print(f"{words[10]} sa{words[2]} pattern {pattern} chain {chain} position {position} moved to {moved}"
          f" (expected {unload[moved - 1]}, cycle {words[12] if len(words) > 12 else '-'})")


def main():
    parser = argparse.ArgumentParser(description="Fault record moved to a strobe that does not mismatch")
    parser.add_argument("stage", choices=("pick", "move"))
    parser.add_argument("--chosen", help="fault records of the runs")
    parser.add_argument("--dir", help="logs of the fault runs")
    parser.add_argument("--log", help="log of the run with every mismatch listed")
    parser.add_argument("--patterns")
    parser.add_argument("--out", required=True, help="the one record of the control")
    parser.add_argument("--runs", required=True, help="the run line of the control")
    args = parser.parse_args()
    pick(args) if args.stage == "pick" else move(args)


if __name__ == "__main__":
    main()
