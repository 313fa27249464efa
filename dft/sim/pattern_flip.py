#!/usr/bin/env python3
# ====================================================================
# pattern_flip.py  Pattern file with one expected bit flipped
# ====================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a pattern file with one unload bit flipped")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pattern", type=int, required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=0,
                        help="register position, 1 nearest the scan input; 0 takes the last unmasked one")
    args = parser.parse_args()

    pattern = None
    flipped = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["pattern"]:
                pattern = int(words[1])
            if (flipped is None and pattern == args.pattern and words[:2] == ["unload", str(args.chain)]):
                bits = list(words[2])
                position = args.position
                if position == 0:
                    position = max((i + 1 for i, b in enumerate(bits) if b != "X"), default=0)
                if position < 1 or bits[position - 1] not in "01":
                    sys.exit(f"pattern {args.pattern} chain {args.chain}: no unmasked bit at {position}")
                was = bits[position - 1]
                bits[position - 1] = "1" if was == "0" else "0"
                flipped = (position, was, bits[position - 1])
                line = f"unload {args.chain} {''.join(bits)}\n"
            target.write(line)
    if flipped is None:
        sys.exit(f"{args.source}: no unload of chain {args.chain} in pattern {args.pattern}")
    print(f"FLIPPED pattern {args.pattern} chain {args.chain} position {flipped[0]} "
          f"expected {flipped[1]} now {flipped[2]}")


if __name__ == "__main__":
    main()
