#!/usr/bin/env python3
# ====================================================================
# timed_pick.py  Patterns of the timed runs, every capture covered
# ====================================================================

import argparse
import random
import sys

FALL_WORD = "u_core.u_sample_capture.fall_word"


def main():
    parser = argparse.ArgumentParser(description="Patterns for the timed runs")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--each", type=int, default=11, help="patterns of each capture clock, and reset patterns")
    parser.add_argument("--seed", type=int, default=2026)
    args = parser.parse_args()

    # Unload places of the registers that capture at the fall of smp_clk
    falls = []
    for line in open(args.chains):
        words = line.split()
        if len(words) == 6 and words[0] == "register" and words[5].startswith(FALL_WORD):
            falls.append((int(words[1]), int(words[2])))
    if not falls:
        sys.exit(f"{args.chains}: no fall_word registers")

    clock_of = {}
    definite = set()
    number = None
    for line in open(args.patterns):
        words = line.split()
        if not words:
            continue
        if words[0] == "pattern":
            number = int(words[1])
            clock_of[number] = words[2]
        elif words[0] == "unload" and number is not None:
            chain, bits = int(words[1]), words[2]
            if clock_of[number] == "smp_clk" and any(c == chain and bits[p - 1] in "01" for c, p in falls):
                definite.add(number)

    # Each capture clock and the reset patterns get their share, and the
    # smp_clk patterns must capture a definite value at the fall
    generator = random.Random(args.seed)
    chosen = {n for n, clock in clock_of.items() if clock == "none"}
    for clock in sorted({clock for clock in clock_of.values() if clock != "none"}):
        pool = sorted(n for n, c in clock_of.items() if c == clock and (clock != "smp_clk" or n in definite))
        if not pool:
            sys.exit(f"{args.patterns}: no pattern of {clock} to run")
        chosen |= set(generator.sample(pool, min(args.each, len(pool))))
    print(",".join(str(n) for n in sorted(chosen)))
    counts = {}
    for n in chosen:
        counts[clock_of[n]] = counts.get(clock_of[n], 0) + 1
    print("TIMED_PICK " + ", ".join(f"{clock} {count}" for clock, count in sorted(counts.items()))
          + f", smp_clk patterns with a definite fall_word capture {len(definite)}", file=sys.stderr)


if __name__ == "__main__":
    main()
