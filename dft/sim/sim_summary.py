#!/usr/bin/env python3
# ====================================================================
# sim_summary.py  Verdicts of the capture and fault runs
# ====================================================================

import argparse
import os
import re
import sys

import sdf_checks

RESULT = re.compile(r"^CAPTURE_SIM (PASS|FAIL) patterns (\d+)-(\d+)(?: \(\d+ chosen\))? compared (\d+) bits "
                    r"masked (\d+) mismatches (\d+)")
PATTERN = re.compile(r"^PATTERN (\d+) compared (\d+) mismatches (\d+)")
WINDOW = re.compile(r"^WINDOW pattern (\d+) from ([\d.]+) to ([\d.]+) ns")
FIRST = re.compile(r"^FIRST_DEFINITE pattern (\d+) (chain (\d+) position (\d+)|output (\S+)) "
                   r"expected (\S) seen (\S) at ([\d.]+) ns(?: cycle (\d+))?")
FIRST_ANY = re.compile(r"^FIRST_MISMATCH pattern (\d+) (chain (\d+) position (\d+)|output (\S+)) "
                       r"expected (\S) seen (\S) at ([\d.]+) ns(?: cycle (\d+))?")
RECORDED = re.compile(r"^RECORDED_STROBE pattern (\d+) (?:chain (\d+) position (\d+)|output (\S+)) expected (\S) "
                      r"seen (\S) at ([\d.]+) ns cycle (\d+), (\d+) definite mismatches at (\d+) earlier strobes")
CHECK = re.compile(r"^([\d.]+) ns  (\S+)  (\S+)  (\S+)  reference ([\d.]+) ns  event ([\d.]+) ns  "
                   r"limit (-?\d+) ps  short by (-?\d+) ps")
WATCH = re.compile(r"^PIN_WATCH \d+ cells, .* up to ([\d.]+) ns before a clock rise")
WATCHED_CELL = re.compile(r"^PIN_WATCH cell (\S+)")
PIN_EVENT = re.compile(r"^PIN_EVENT (\S+) (\S+) ([\d.]+)")
SCOPE = "capture_tb.dut."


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
# Checked pins of the timing check failures
# --------------------------------------------------------------------

def allowed(cell, check, pin):
    """Setup and hold of a flip-flop's D or a clock gate's GATE, on the
    functional paths between the clocks, leave the shift unharmed"""
    if check not in ("SETUP", "HOLD"):
        return False
    if pin == "D":
        return cell.startswith(("sg13g2_sdf", "sg13g2_df"))
    return pin == "GATE" and cell.startswith("sg13g2_slgcp")


def pin_events(lines):
    window = None
    cells = set()
    events = set()
    for line in lines:
        match = WATCH.match(line)
        if match:
            window = float(match.group(1))
        match = WATCHED_CELL.match(line)
        if match:
            cells.add(match.group(1))
        match = PIN_EVENT.match(line)
        if match:
            events.add((match.group(1), match.group(2), round(float(match.group(3)) * 1000)))
    return window, cells, events


def checked_pins(rows, sdf, delays, lines):
    """The pin of each row by its limit in the SDF file. Where the limit
    fits an allowed pin and another, the scan pin events of a watched cell
    decide. Returns the pin labels and the cells that want watching."""
    limits = sdf_checks.read(sdf, delays, {row["instance"] for row in rows})
    window, watched, events = pin_events(lines)
    labels = []
    unresolved = set()
    disagree = []
    for row in rows:
        instance, cell = row["instance"], row["cell"]
        check = sdf_checks.REPORTED.get(row["check"], row["check"])
        pins = sdf_checks.pins_of(limits, instance, check, row["limit"])
        others = [pin for pin in pins if not allowed(cell, check, pin)]
        before = row["event"] <= row["reference"] and window is not None \
            and row["reference"] - row["event"] <= window * 1000
        covered = instance in watched and before and all(pin in ("SCD", "SCE") for pin in others)
        seen = [pin for pin in others if (instance, pin, row["event"]) in events]
        if not pins:
            label = "no SDF limit fits"
        elif not others:
            label = "/".join(pins)
        elif len(others) == len(pins):
            label = "/".join(pins)
            if covered and not seen:
                disagree.append(f"{instance} {label} {check} at {row['event'] / 1000:.3f} ns")
        elif covered:
            label = "/".join(seen) if seen else "/".join(pin for pin in pins if pin not in others)
        else:
            label = "/".join(pins)
            unresolved.add(instance)
        labels.append((cell, label, check))
    return labels, unresolved, disagree


# --------------------------------------------------------------------
# Zero-delay and timed pattern runs
# --------------------------------------------------------------------

def patterns(args):
    failed = False
    compared = masked = 0
    spent = 0.0
    seen = {}
    inside_total = outside_total = harmful_total = 0
    split = {}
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
            inside, outside = [], []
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
                    outside.append({"instance": match.group(2).removeprefix(SCOPE), "cell": match.group(3),
                                    "check": match.group(4),
                                    "reference": round(float(match.group(5)) * 1000),
                                    "event": round(float(match.group(6)) * 1000), "limit": int(match.group(7))})
            for line in inside[:10]:
                print(f"{name}  timing check failed in a capture window at {line}")
            if inside:
                why.append(f"{len(inside)} timing check failures in capture windows")
            if not windows:
                why.append("no capture window")

            # Outside the windows only D and GATE setup and hold may fail
            delays = next((word.split("=", 1)[1] for word in words if word.startswith("delays=")), None)
            sdf = f"{args.sdf_dir}/{name}.sdf"
            harmful = 0
            if outside and (delays is None or not os.path.exists(sdf)):
                why.append(f"no SDF file or delay choice to find the checked pins ({sdf})")
                harmful = len(outside)
            elif outside:
                labels, unresolved, disagree = checked_pins(outside, sdf, delays, lines)
                counts = {}
                for label in labels:
                    counts[label] = counts.get(label, 0) + 1
                for (cell, pin, check), count in sorted(counts.items()):
                    good = allowed(cell, check, pin)
                    harmful += 0 if good else count
                    split.setdefault((cell, pin, check), {})[name] = count
                    if not good:
                        print(f"{name}  outside the windows: {count} {check.lower()} failures on {cell} {pin}")
                if unresolved:
                    with open(f"{args.dir}/{name}.unresolved", "w") as out:
                        out.write("".join(f"{instance}\n" for instance in sorted(unresolved)))
                    why.append(f"the checked pin of {len(unresolved)} cells wants their pin events "
                               f"({args.dir}/{name}.unresolved)")
                for line in disagree[:5]:
                    print(f"{name}  no pin event where the limit names the pin: {line}")
                if disagree:
                    why.append(f"{len(disagree)} failures without their pin event")
            if harmful:
                why.append(f"{harmful} checks outside the windows on other pins than D or GATE")
            inside_total += len(inside)
            outside_total += len(outside)
            harmful_total += harmful
            note = (f", {len(windows)} windows, {len(inside)} checks failed in them, {len(outside)} outside them"
                    f" ({harmful} not on D or GATE)")
        if why:
            verdict = "FAIL"
            failed = True
        first_last = f"{results[0].group(2)}-{results[0].group(3)}" if results else "-"
        print(f"{name} {verdict}  patterns {first_last}, {seconds:.0f} s{note}"
              + (f"  ({', '.join(why)}, log {args.dir}/{name}.log)" if why else ""))

    if split:
        names = [words[0] for words in runs_of(args.runs)]
        print(f"{'Cell':18s} {'Pin':8s} {'Check':9s}" + "".join(f" {name:>8s}" for name in names))
        for (cell, pin, check), counts in sorted(split.items()):
            print(f"{cell:18s} {pin:8s} {check.lower():9s}"
                  + "".join(f" {counts.get(name, 0):8d}" for name in names)
                  + ("" if allowed(cell, check, pin) else "  FAIL"))
        print(f"{'Total':18s} {'':8s} {'':9s}"
              + "".join(f" {sum(c.get(name, 0) for c in split.values()):8d}" for name in names))

    wanted = set(range(args.count)) if args.select is None else {int(n) for n in args.select.split(",")}
    missing = sorted(wanted - set(seen))
    if missing:
        failed = True
        print(f"{len(missing)} patterns without a compared unload, first {missing[0]}")
    if not seen or compared == 0:
        failed = True
    label = f"patterns {min(wanted)}-{max(wanted)}" if args.select is None else f"{len(wanted)} patterns"
    extra = (f", {inside_total} window check failures, {outside_total} checks outside the windows"
             f" ({harmful_total} not on D or GATE)") if args.timed else ""
    print(f"{args.title} {'FAIL' if failed else 'PASS'} {label} compared {compared} bits masked {masked}"
          f"{extra}, {len(runs_of(args.runs))} runs, simulator {spent:.0f} s, wall {args.wall} s")
    return failed


# --------------------------------------------------------------------
# Fault runs
# --------------------------------------------------------------------

def from_powerup(lines, want_pattern, point, good):
    """A fault present from power-up must fail at its recorded strobe.
    Definite mismatches at earlier strobes are counted, not credited.
    Returns the outcome, the strobe's cycle and the earlier count."""
    recorded = [RECORDED.match(line) for line in lines if RECORDED.match(line)]
    if len(recorded) != 1:
        return f"recorded strobe pattern {want_pattern} {point} not strobed", None, 0
    match = recorded[0]
    where = (f"chain:{match.group(2)}:{match.group(3)}" if match.group(2) is not None
             else f"output:{match.group(4)}")
    value, held = good.split(":")[0], good.endswith(":held")
    want, seen, cycle = match.group(5), match.group(6), match.group(8)
    earlier, strobes = int(match.group(9)), int(match.group(10))
    complement = {"0": "1", "1": "0"}.get(value)
    if match.group(1) != want_pattern or where != point:
        return f"the bench strobed pattern {match.group(1)} {where}, not {point}", cycle, 0
    if want != value:
        return f"the pattern file expects {want} at the recorded strobe, the fault file {value}", cycle, 0
    if seen != complement and not (held and seen in ("x", "z")):
        return f"recorded strobe expected {want} seen {seen}, no mismatch there", cycle, 0

    # Other bits of the same strobe
    kind = FIRST_ANY if held else FIRST
    same = [line for line in lines if kind.match(line) and kind.match(line).group(8) == match.group(7)]
    outcome = "as recorded, a held unknown" if held else "as recorded"
    if len(same) > 1:
        outcome += f", with {len(same) - 1} more at the same strobe"
    if earlier:
        outcome += f", {earlier} definite mismatches at {strobes} earlier strobes, not credited"
    return outcome, cycle, earlier


def faults(args):
    tally = {}
    failed = False
    spent = 0.0
    for words in runs_of(args.runs):
        run, site, stuck, kind, area, pattern, start, want_pattern, point, good, fault, near = words[:12]
        want_cycle = words[12] if len(words) > 12 else "-"
        cycle = None
        earlier = 0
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
        elif start == "powerup":
            outcome, cycle, earlier = from_powerup(lines, want_pattern, point, good)
            if good.endswith(":held"):
                unknown_first = False
        elif good.endswith(":held"):
            # A held unknown shows X in four states: the first mismatch of
            # the run must be at the recorded strobe, unknown or opposite
            anys = [FIRST_ANY.match(line) for line in lines if FIRST_ANY.match(line)]
            value = good.split(":")[0]
            held = [m for m in anys if int(m.group(1)) == int(want_pattern) and m.group(3) is not None
                    and f"chain:{m.group(3)}:{m.group(4)}" == point and m.group(6) == value
                    and m.group(7) in ("x", "z", {"0": "1", "1": "0"}[value])]
            if anys and held and anys[0] == held[0]:
                cycle = anys[0].group(9)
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
            if matching:
                cycle = next(m.group(9) for m in firsts)
            if matching and seen_points[0] == matching[0]:
                outcome = "as recorded"
            elif matching:
                outcome = f"as recorded, with {len(seen_points) - 1} more at the same strobe"
            else:
                first = seen_points[0]
                outcome = (f"first mismatch at pattern {first[0]} {first[1]} expected {first[2]} seen {first[3]}"
                           f" ({len(seen_points)} at that strobe)")
        # A run from power-up through every pattern keeps the tester's
        # cycle count, so the failing strobe's cycle must be the file's
        if outcome.startswith("as recorded") and start == "powerup" and want_cycle != "-" and cycle != want_cycle:
            outcome = f"at the recorded strobe, but in cycle {cycle}, the fault file gives {want_cycle}"
        good_outcome = outcome.startswith("as recorded") or outcome == "passes, as it must"
        key = ("other" if not good_outcome else "tied" if "more at the same strobe" in outcome else "as recorded")
        if good_outcome and earlier:
            tally[group]["earlier"] = tally[group].get("earlier", 0) + 1
        if unknown_first and group != "UD":
            outcome += ", after unknown values at earlier strobes"
            tally[group]["unknown first"] = tally[group].get("unknown first", 0) + 1
        tally[group][key] += 1
        if area.startswith("shift_"):
            frames = tally.setdefault("shift frames", {"runs": 0, "as recorded": 0, "crossing": 0, "earlier": 0})
            frames["runs"] += 1
            frames["as recorded"] += 1 if good_outcome else 0
            frames["earlier"] += 1 if good_outcome and earlier else 0
            frames["crossing"] += 1 if area == "shift_crossing" else 0
        if not good_outcome:
            failed = True
        record = (f"pattern {want_pattern} {point} good {good}" if group != "UD"
                  else f"run in patterns {pattern} (first beside {near}), activated in "
                       f"{len([line for line in lines if line.startswith('FAULT_ACTIVATED pattern')])}")
        print(f"{'ok  ' if good_outcome else 'FAIL'} {kind:13s} {area:12s} {fault} sa{stuck}  {record}: {outcome}")
    frames = tally.pop("shift frames", None)
    for group, counts in sorted(tally.items()):
        print(f"FAULT_INJECT {group}: {counts['runs']} runs, {counts['as recorded']} as expected, "
              f"{counts['tied']} at the recorded bit with others at the same strobe, {counts['other']} otherwise"
              + (f", {counts['unknown first']} with unknown values first" if counts.get("unknown first") else "")
              + (f", {counts['earlier']} with definite mismatches at earlier strobes, not credited"
                 if "earlier" in counts else ""))
        if "classes" in counts:
            print(f"FAULT_INJECT {group}: activated at a capture edge in at least one pattern: "
                  + ", ".join(f"{kind} {active} of {runs}" for kind, (runs, active) in sorted(counts["classes"].items())))
    if frames:
        print(f"FAULT_INJECT shift frames: {frames['runs']} DC runs credited after the chain test, "
              f"{frames['crossing']} on registers beside a change of clock in a chain or taking data of another clock, "
              f"{frames['as recorded']} at their recorded strobe and cycle, "
              f"{frames['earlier']} of them with definite mismatches at earlier strobes, not credited")
    runs = sum(counts["runs"] for counts in tally.values())
    earlier = sum(counts.get("earlier", 0) for counts in tally.values())
    print(f"FAULT_INJECT {'FAIL' if failed or runs == 0 else 'PASS'} {runs} faults, "
          + ", ".join(f"{group} {counts['runs']}" for group, counts in sorted(tally.items()))
          + f", {earlier} passing with definite mismatches at earlier strobes, not credited"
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
    parser.add_argument("--sdf-dir", help="SDF file of each timed run, named after the run")
    parser.add_argument("--wall", default="-")
    args = parser.parse_args()
    failed = patterns(args) if args.kind == "patterns" else faults(args)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
