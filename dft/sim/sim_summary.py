#!/usr/bin/env python3
# ====================================================================
# sim_summary.py  Verdicts of the capture and fault runs
# ====================================================================

import argparse
import re
import sys

RESULT = re.compile(r"^CAPTURE_SIM (PASS|FAIL) patterns (\d+)-(\d+)(?: \(\d+ chosen\))? compared (\d+) bits "
                    r"masked (\d+) mismatches (\d+)")
PATTERN = re.compile(r"^PATTERN (\d+) compared (\d+) mismatches (\d+)")
WINDOW = re.compile(r"^WINDOW pattern (\d+) from ([\d.]+) to ([\d.]+) ns")
FIRST = re.compile(r"^FIRST_DEFINITE pattern (\d+) (chain (\d+) position (\d+)|output (\S+)) "
                   r"expected (\S) seen (\S) at ([\d.]+) ns")
FIRST_ANY = re.compile(r"^FIRST_MISMATCH pattern (\d+) (chain (\d+) position (\d+)|output (\S+)) "
                       r"expected (\S) seen (\S) at ([\d.]+) ns")
CHECK = re.compile(r"^([\d.]+) ns  (\S+)  (\S+)  short by (-?\d+) ps")


def runs_of(path):
    runs = []
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if words:
            runs.append(words)
    return runs


def status_of(directory, name):
    try:
        words = open(f"{directory}/{name}.status").read().split()
        return words[1], float(words[3])
    except (OSError, IndexError, ValueError):
        return "none", 0.0


def log_of(directory, name):
    try:
        return open(f"{directory}/{name}.log", errors="replace").read().splitlines()
    except OSError:
        return []


# --------------------------------------------------------------------
# Zero-delay and timed pattern runs
# --------------------------------------------------------------------

def patterns(args):
    failed = False
    compared = masked = 0
    spent = 0.0
    seen = {}
    inside_total = outside_total = 0
    for words in runs_of(args.runs):
        name = words[0]
        status, seconds = status_of(args.dir, name)
        spent += seconds
        lines = log_of(args.dir, name)
        results = [RESULT.match(line) for line in lines if RESULT.match(line)]
        for line in lines:
            match = PATTERN.match(line)
            if match:
                seen[int(match.group(1))] = int(match.group(2))
        verdict = "pass"
        why = []
        if status != "0":
            why.append(f"exit {status}")
        if len(results) != 1 or results[0].group(1) != "PASS":
            why.append("no passing summary")
        if results:
            compared += int(results[0].group(4))
            masked += int(results[0].group(5))
        note = ""
        if args.timed:
            windows = []
            for line in lines:
                match = WINDOW.match(line)
                if match:
                    windows.append((float(match.group(2)), float(match.group(3)), int(match.group(1))))
            if name not in args.annotated:
                why.append("SDF not applied in full")
            inside, outside = [], 0
            try:
                checks = open(f"{args.dir}/{name}.checks").read().splitlines()
            except OSError:
                checks = ["missing"]
            for line in checks:
                match = CHECK.match(line)
                if not match:
                    why.append(f"timing check list: {line}")
                    break
                at = float(match.group(1))
                window = [w for w in windows if w[0] <= at < w[1]]
                if window:
                    inside.append(f"{line}  (pattern {window[0][2]})")
                else:
                    outside += 1
            for line in inside[:10]:
                print(f"{name}  timing check failed in a capture window at {line}")
            if inside:
                why.append(f"{len(inside)} timing check failures in capture windows")
            if not windows:
                why.append("no capture window")
            inside_total += len(inside)
            outside_total += outside
            note = f", {len(windows)} windows, {len(inside)} checks failed in them, {outside} outside them"
        if why:
            verdict = "FAIL"
            failed = True
        first_last = f"{results[0].group(2)}-{results[0].group(3)}" if results else "-"
        print(f"{name} {verdict}  patterns {first_last}, {seconds:.0f} s{note}"
              + (f"  ({', '.join(why)}, log {args.dir}/{name}.log)" if why else ""))

    wanted = set(range(args.count)) if args.select is None else {int(n) for n in args.select.split(",")}
    missing = sorted(wanted - set(seen))
    if missing:
        failed = True
        print(f"{len(missing)} patterns without a compared unload, first {missing[0]}")
    if not seen or compared == 0:
        failed = True
    label = f"patterns {min(wanted)}-{max(wanted)}" if args.select is None else f"{len(wanted)} patterns"
    extra = f", {inside_total} window check failures, {outside_total} checks outside the windows" if args.timed else ""
    print(f"{args.title} {'FAIL' if failed else 'PASS'} {label} compared {compared} bits masked {masked}"
          f"{extra}, {len(runs_of(args.runs))} runs, simulator {spent:.0f} s, wall {args.wall} s")
    return failed


# --------------------------------------------------------------------
# Fault runs
# --------------------------------------------------------------------

def faults(args):
    tally = {}
    failed = False
    spent = 0.0
    for words in runs_of(args.runs):
        run, site, stuck, kind, area, pattern, start, want_pattern, point, good, fault, near = words
        name = f"fault_{run}"
        status, seconds = status_of(args.dir, name)
        spent += seconds
        lines = log_of(args.dir, name)
        results = [RESULT.match(line) for line in lines if RESULT.match(line)]
        firsts = [FIRST.match(line) for line in lines if FIRST.match(line)]
        unknown_first = any(re.match(r"FIRST_MISMATCH .* seen [xz] ", line) for line in lines)
        group = "UD" if kind.startswith("UD") else kind
        tally.setdefault(group, {"runs": 0, "as recorded": 0, "tied": 0, "other": 0})
        tally[group]["runs"] += 1
        seen_points = []
        for match in firsts:
            where = (f"chain:{match.group(3)}:{match.group(4)}" if match.group(3) is not None
                     else f"output:{match.group(5)}")
            seen_points.append((int(match.group(1)), where, match.group(6), match.group(7)))
        if len(results) != 1 or status not in ("0", "1"):
            outcome = f"run did not finish (exit {status})"
        elif group == "UD":
            outcome = "passes, as it must" if results[0].group(1) == "PASS" and not firsts \
                else f"fails at pattern {seen_points[0][0]} {seen_points[0][1]}" if seen_points else "fails"
            active = [line for line in lines if line.startswith("FAULT_ACTIVATED pattern")]
            tally[group]["activated"] = tally[group].get("activated", 0) + (1 if active else 0)
            tally[group].setdefault("classes", {}).setdefault(kind, [0, 0])
            tally[group]["classes"][kind][0] += 1
            tally[group]["classes"][kind][1] += 1 if active else 0
        elif good.endswith(":held"):
            # A held unknown shows X in four states: the first mismatch of
            # the run must be at the recorded strobe, unknown or opposite
            anys = [FIRST_ANY.match(line) for line in lines if FIRST_ANY.match(line)]
            value = good.split(":")[0]
            held = [m for m in anys if int(m.group(1)) == int(want_pattern) and m.group(3) is not None
                    and f"chain:{m.group(3)}:{m.group(4)}" == point and m.group(6) == value
                    and m.group(7) in ("x", "z", {"0": "1", "1": "0"}[value])]
            if anys and held and anys[0] == held[0]:
                outcome = "as recorded, a held unknown" if len(anys) == 1 else \
                    f"as recorded, a held unknown, with {len(anys) - 1} more at the same strobe"
            elif anys:
                outcome = (f"first mismatch at pattern {anys[0].group(1)} {anys[0].group(2)} expected "
                           f"{anys[0].group(6)} seen {anys[0].group(7)}, recorded as a held unknown at {point}")
            else:
                outcome = "not detected"
            unknown_first = False
        elif not seen_points:
            outcome = "not detected"
        else:
            complement = {"0": "1", "1": "0"}.get(good)
            matching = [p for p in seen_points if p[0] == int(want_pattern) and p[1] == point
                        and p[2] == good and p[3] == complement]
            if matching and seen_points[0] == matching[0]:
                outcome = "as recorded"
            elif matching:
                outcome = f"as recorded, with {len(seen_points) - 1} more at the same strobe"
            else:
                first = seen_points[0]
                outcome = (f"first mismatch at pattern {first[0]} {first[1]} expected {first[2]} seen {first[3]}"
                           f" ({len(seen_points)} at that strobe)")
        good_outcome = outcome.startswith("as recorded") or outcome == "passes, as it must"
        key = ("as recorded" if outcome in ("as recorded", "passes, as it must")
               else "tied" if good_outcome else "other")
        if unknown_first and group != "UD":
            outcome += ", after unknown values at earlier strobes"
            tally[group]["unknown first"] = tally[group].get("unknown first", 0) + 1
        tally[group][key] += 1
        if not good_outcome:
            failed = True
        record = (f"pattern {want_pattern} {point} good {good}" if group != "UD"
                  else f"run in patterns {pattern} (first beside {near}), activated in "
                       f"{len([line for line in lines if line.startswith('FAULT_ACTIVATED pattern')])}")
        print(f"{'ok  ' if good_outcome else 'FAIL'} {kind:13s} {area:12s} {fault} sa{stuck}  {record}: {outcome}")
    for group, counts in sorted(tally.items()):
        print(f"FAULT_INJECT {group}: {counts['runs']} runs, {counts['as recorded']} as expected, "
              f"{counts['tied']} at the recorded bit with others at the same strobe, {counts['other']} otherwise"
              + (f", {counts['unknown first']} with unknown values first" if counts.get("unknown first") else ""))
        if "classes" in counts:
            print(f"FAULT_INJECT {group}: activated at a capture edge in at least one pattern: "
                  + ", ".join(f"{kind} {active} of {runs}" for kind, (runs, active) in sorted(counts["classes"].items())))
    runs = sum(counts["runs"] for counts in tally.values())
    print(f"FAULT_INJECT {'FAIL' if failed or runs == 0 else 'PASS'} {runs} faults, "
          + ", ".join(f"{group} {counts['runs']}" for group, counts in sorted(tally.items()))
          + f", simulator {spent:.0f} s, wall {args.wall} s")
    return failed or runs == 0


def main():
    parser = argparse.ArgumentParser(description="Verdicts of the capture and fault runs")
    parser.add_argument("kind", choices=("patterns", "faults"))
    parser.add_argument("--dir", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--title", default="CAPTURE_SIM")
    parser.add_argument("--count", type=int, default=0, help="patterns in the file")
    parser.add_argument("--select", help="the patterns run, where not all")
    parser.add_argument("--timed", action="store_true")
    parser.add_argument("--annotated", nargs="*", default=[], help="runs whose SDF was applied in full")
    parser.add_argument("--wall", default="-")
    args = parser.parse_args()
    failed = patterns(args) if args.kind == "patterns" else faults(args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
