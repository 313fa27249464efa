#!/usr/bin/env python3
# ====================================================================
# pattern_flip.py  Pattern file with one expected bit flipped, or with
#                  the load of a load_value register flipped
# ====================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a pattern file with one unload bit flipped, or with "
                                     "the load of the first load_value register flipped")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pattern", type=int, required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=0,
                        help="register position, 1 nearest the scan input; 0 takes the last unmasked one")
    parser.add_argument("--load-value", metavar="CHAINS",
                        help="flip instead the load of the first load_value register, found in this chain file")
    args = parser.parse_args()
    if args.load_value:
        flip_load_value(args)
        return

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


def flip_load_value(args):
    """Flip the load of the first load_value register in one pattern"""
    name = None
    for line in open(args.source):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["load_value"] and len(words) == 3:
            name = words[1]
            break
        if words[:1] == ["pattern"]:
            break
    if name is None:
        sys.exit(f"{args.source}: no load_value record")
    place = None
    for line in open(args.load_value):
        words = line.split("#", 1)[0].split()
        if words[:1] == ["register"] and len(words) == 6:
            instance = words[5]
            if instance == name or instance.startswith(name + "$"):
                if place is not None:
                    sys.exit(f"{args.load_value}: {name} matches two registers")
                place = (int(words[1]), int(words[2]))
    if place is None:
        sys.exit(f"{args.load_value}: {name} is no register of the chains")
    chain, position = place
    pattern = None
    flipped = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["pattern"]:
                pattern = int(words[1])
            if flipped is None and pattern == args.pattern and words[:2] == ["load", str(chain)]:
                bits = list(words[2])
                was = bits[position - 1]
                if was not in "01":
                    sys.exit(f"pattern {args.pattern} chain {chain}: load bit {position} is {was}")
                bits[position - 1] = "1" if was == "0" else "0"
                flipped = (was, bits[position - 1])
                line = f"load {chain} {''.join(bits)}\n"
            target.write(line)
    if flipped is None:
        sys.exit(f"{args.source}: no load of chain {chain} in pattern {args.pattern}")
    print(f"FLIPPED pattern {args.pattern} load_value {name} chain {chain} position {position} "
          f"load {flipped[0]} now {flipped[1]}")


if __name__ == "__main__":
    main()
