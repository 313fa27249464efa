#!/usr/bin/env python3
# ====================================================================
# chunks.py  Pattern runs of one file, split for side-by-side runs
# ====================================================================

import argparse
import random


def main():
    parser = argparse.ArgumentParser(description="Runs that share the patterns of one file")
    parser.add_argument("--count", type=int, required=True, help="patterns in the file")
    parser.add_argument("--chunks", type=int, required=True)
    parser.add_argument("--sample", type=int, default=0, help="random patterns in all, 0 for every one")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--list", help="file for the comma list of the patterns run")
    args = parser.parse_args()

    numbers = list(range(args.count))
    if 0 < args.sample < args.count:
        numbers = sorted(random.Random(args.seed).sample(numbers, args.sample))
    if args.list:
        with open(args.list, "w") as out:
            out.write(",".join(str(n) for n in numbers) + "\n")

    # Each chunk starts with the test setup, so the unload ahead of its
    # first pattern is the only one not compared, and it is the last of
    # the chunk before
    size = -(-len(numbers) // args.chunks)
    for chunk, first in enumerate(range(0, len(numbers), size)):
        part = numbers[first:first + size]
        if len(part) == part[-1] - part[0] + 1:
            print(f"chunk_{chunk:02d} +first={part[0]} +count={len(part)}")
        else:
            print(f"chunk_{chunk:02d} +select={','.join(str(n) for n in part)}")


if __name__ == "__main__":
    main()
