#!/usr/bin/env python3
# ====================================================================
# fault_pick.py  Faults chosen for injection, with their runs
# ====================================================================

import argparse
import random
import re
import sys
from collections import defaultdict

import netlist_pins

REGISTER_CELLS = re.compile(r"^sg13g2_(sdfrbpq|dfrbpq)_")
STATE_CELLS = re.compile(r"^(sg13g2_(sdfrbpq|dfrbpq|dllrq|slgcp)_|sg13g2_IOPad|RM_IHPSG13_)")
FALL_WORD = "u_core.u_sample_capture.fall_word"


def read_faults(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) not in (7, 8) or words[1] not in ("sa0", "sa1") or "/" not in words[0]:
            sys.exit(f"{path} line {number}: unparsed line: {line.rstrip()}")
        instance, pin = words[0].rsplit("/", 1)
        faults.append({"instance": instance, "pin": pin, "stuck": words[1][2], "class": words[2],
                       "pattern": words[4], "point": words[5], "good": words[6], "name": words[0],
                       "cycle": words[7] if len(words) == 8 else "-"})
    return faults


def sync_instances(rtl_files):
    names = set()
    for path in rtl_files:
        names |= set(re.findall(r"^\s*sync_cell\s+(\w+)\s*\(", open(path).read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Faults chosen for injection")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--random", type=int, default=200, help="detected faults drawn from all")
    parser.add_argument("--share", type=int, default=30, help="detected faults drawn from each area")
    parser.add_argument("--undetectable", type=int, default=40)
    parser.add_argument("--chain-test", type=int, default=40)
    parser.add_argument("--shift-frame", type=int, default=36, help="DC faults credited after the chain test")
    parser.add_argument("--shift-crossing", type=int, default=12,
                        help="of these, faults on registers beside a change of clock in a chain, else on registers "
                        "whose D, shifted in with the scan enable stuck at 0, comes from another clock")
    parser.add_argument("--tries", type=int, default=8, help="patterns an undetectable fault runs in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = read_faults(args.faults)
    netlist = netlist_pins.Netlist(args.netlist)
    cells = netlist_pins.directions(args.liberty)

    # ------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------

    pins_of = {}
    driver = {}
    loads = defaultdict(list)
    for name, instance in netlist.instances.items():
        pins_of[name] = {}
        for pin, net in netlist.pin_nets(name).items():
            direction = netlist_pins.pin_direction(cells, instance["cell"], pin)
            pins_of[name][pin] = (net, direction)
            if net is None:
                continue
            if direction == "output":
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))

    def combinational(name):
        return not STATE_CELLS.match(netlist.instances[name]["cell"])

    def inputs(name):
        return [(pin, net) for pin, (net, direction) in pins_of[name].items()
                if direction == "input" and net is not None]

    def outputs(name):
        return [(pin, net) for pin, (net, direction) in pins_of[name].items()
                if direction == "output" and net is not None]

    def fan_in(nets):
        """Combinational cells behind the nets, up to state and ports."""
        cone, todo = set(), list(nets)
        while todo:
            source = driver.get(todo.pop())
            if source and combinational(source[0]) and source[0] not in cone:
                cone.add(source[0])
                todo += [net for _, net in inputs(source[0])]
        return cone

    def fan_out(nets):
        cone, todo = set(), list(nets)
        while todo:
            for name, _ in loads.get(todo.pop(), []):
                if combinational(name) and name not in cone:
                    cone.add(name)
                    todo += [net for _, net in outputs(name)]
        return cone

    def all_pins(names):
        return {f"{name}/{pin}" for name in names for pin in pins_of[name]}

    # ------------------------------------------------------------------
    # Clock of every register and latch
    # ------------------------------------------------------------------

    clock_of = {}
    lockups = []
    # Registers on both sides of a change of clock in a chain
    crossing_registers = set()
    previous = {}
    for line in open(args.chains):
        words = line.split()
        if len(words) == 6 and words[0] in ("register", "lockup"):
            clock_of[words[5]] = words[3]
            if words[0] == "lockup":
                lockups.append(words[5])
                crossing_registers.add(previous[words[1]][1])
            elif words[1] in previous and previous[words[1]][0] != words[3]:
                crossing_registers.update((words[5], previous[words[1]][1]))
            if words[0] == "register":
                previous[words[1]] = (words[3], words[5])
    for name, instance in netlist.instances.items():
        if REGISTER_CELLS.match(instance["cell"]) and name not in clock_of:
            clock_of[name] = "ring_clk"
    missing = [name for name in clock_of if name not in netlist.instances]
    if missing:
        sys.exit(f"{args.chains}: {len(missing)} cells not in the netlist, first {missing[0]}")

    # ------------------------------------------------------------------
    # Areas that get their own share
    # ------------------------------------------------------------------

    areas = {}

    fall_words = [name for name in clock_of if name.startswith(FALL_WORD)]
    areas["fall_word"] = all_pins(fan_in([pins_of[name]["D"][0] for name in fall_words])) \
        | {f"{name}/D" for name in fall_words}

    gates = [name for name, instance in netlist.instances.items() if instance["cell"].startswith("sg13g2_slgcp")]
    areas["clock_gate"] = all_pins(fan_in([pins_of[name]["GATE"][0] for name in gates])) \
        | {f"{name}/GATE" for name in gates}

    # Cells between registers of different clocks, and the synchronisers
    sources = defaultdict(set)
    sinks = defaultdict(set)
    by_clock = defaultdict(list)
    for name, clock in clock_of.items():
        if REGISTER_CELLS.match(netlist.instances[name]["cell"]):
            by_clock[clock].append(name)
    for clock, registers in by_clock.items():
        for name in fan_out([pins_of[r]["Q"][0] for r in registers if pins_of[r]["Q"][0]]):
            sources[name].add(clock)
        for name in fan_in([pins_of[r]["D"][0] for r in registers if pins_of[r]["D"][0]]):
            sinks[name].add(clock)
    crossing = {name for name in sources if len(sources[name] | sinks.get(name, set())) > 1}
    syncs = sync_instances(args.rtl)
    sync_registers = [name for name in clock_of
                      if re.search(r"\.(\w+)\.stage[12]\$", name)
                      and re.search(r"\.(\w+)\.stage[12]\$", name).group(1) in syncs]
    areas["crossing"] = all_pins(crossing) | all_pins(sync_registers)

    # SRAM test points: the observation registers with the XOR trees and
    # hold logic ahead of them, the select gates on the macros' enable
    # pins, and the read capture registers with their bypass
    # multiplexers
    def tree_in(nets, kinds, depth):
        cone, todo = set(), [(net, 0) for net in nets]
        while todo:
            net, level = todo.pop()
            source = driver.get(net)
            if source and source[0] not in cone and level < depth \
                    and re.match(kinds, netlist.instances[source[0]]["cell"]):
                cone.add(source[0])
                todo += [(net, level + 1) for _, net in inputs(source[0])]
        return cone

    observers = [name for name in clock_of if ".obs[" in name]
    areas["observation"] = all_pins(observers) | all_pins(
        tree_in([pins_of[name]["D"][0] for name in observers], r"sg13g2_(xor|xnor|mux|buf|inv)", 8))
    macros = [name for name, instance in netlist.instances.items() if instance["cell"].startswith("RM_IHPSG13_")]
    selects = [pins_of[name][pin][0] for name in macros for pin in ("A_MEN", "A_BIST_EN", "A_BIST_MEN")
               if pin in pins_of[name] and pins_of[name][pin][0]]
    captures = [name for name in clock_of if re.search(r"\.q\[\d+\]\$", name)]
    areas["select_bypass"] = all_pins(tree_in(selects, r"sg13g2_(and|nand|nor|or|inv|buf|a21|o21)", 2)) \
        | all_pins(tree_in([pins_of[name]["D"][0] for name in captures], r"sg13g2_(mux|a22|o22|a21|o21|nand|nor|inv|buf)", 1))

    # Register resets that only a reset pattern tests
    areas["reset_pin"] = {f"{name}/RESET_B" for name in clock_of if "RESET_B" in pins_of[name]}

    # Registers whose D is launched by another clock, which they shift in
    # while their scan enable is stuck at 0
    data_crossing = set()
    for name in clock_of:
        net = pins_of[name].get("D", (None,))[0]
        source = driver.get(net)
        if source is None:
            continue
        launch = {clock_of[source[0]]} if source[0] in clock_of else sources.get(source[0], set())
        if launch - {clock_of[name]}:
            data_crossing.add(name)

    # Lockup latches, the registers on both sides and every pin on
    # their nets
    beside = set(lockups)
    for name in lockups:
        for pin, (net, _) in pins_of[name].items():
            if pin in ("D", "Q") and net:
                if net in driver:
                    beside.add(driver[net][0])
                beside.update(load for load, _ in loads.get(net, []))
    areas["lockup"] = all_pins(beside)

    # ------------------------------------------------------------------
    # Draw
    # ------------------------------------------------------------------

    generator = random.Random(args.seed)
    usable = [f for f in faults if f["instance"] in pins_of and f["pin"] in pins_of[f["instance"]]
              and not netlist.instances[f["instance"]]["cell"].startswith("RM_IHPSG13_")]
    detected = [f for f in usable if f["class"] == "DT" and f["pattern"] != "-"]
    chosen = []
    taken = set()

    def take(pool, count, category):
        pool = [f for f in pool if f["name"] + f["stuck"] not in taken]
        for fault in generator.sample(pool, min(count, len(pool))):
            taken.add(fault["name"] + fault["stuck"])
            chosen.append(dict(fault, category=category))
        return min(count, len(pool))

    counts = {"random": take(detected, args.random, "random")}
    for area in sorted(areas):
        counts[area] = take([f for f in detected if f["name"] in areas[area]], args.share, area)

    # An undetectable fault runs in the patterns that detect faults of
    # the same cell, or of cells on its nets, so that it is activated in
    # some of them
    detected_at = defaultdict(list)
    for fault in detected:
        detected_at[fault["instance"]].append(fault)
    undetectable = defaultdict(list)
    for fault in usable:
        if fault["class"].startswith("UD"):
            undetectable[fault["class"]].append(fault)
    counts["undetectable"] = 0
    classes = sorted(undetectable)
    for name in classes:
        generator.shuffle(undetectable[name])
    while counts["undetectable"] < args.undetectable and any(undetectable.values()):
        for name in classes:
            if not undetectable[name] or counts["undetectable"] >= args.undetectable:
                continue
            fault = undetectable[name].pop()
            near = sorted(detected_at.get(fault["instance"], []),
                          key=lambda f: (f["pin"] == fault["pin"], f["name"], f["stuck"]))
            neighbours = []
            for net, _ in pins_of[fault["instance"]].values():
                others = ([driver[net]] if net in driver else []) + loads.get(net, [])
                for other, _ in others:
                    if other != fault["instance"]:
                        neighbours += detected_at.get(other, [])
            near += sorted(neighbours, key=lambda f: (f["name"], f["stuck"]))
            patterns = []
            for other in near:
                if other["pattern"] not in patterns and len(patterns) < args.tries:
                    patterns.append(other["pattern"])
            if not patterns:
                continue
            patterns.sort(key=int)
            chosen.append(dict(fault, category="undetectable", run=",".join(patterns),
                               near=near[0]["name"] + "/sa" + near[0]["stuck"]))
            counts["undetectable"] += 1

    chain_test = [f for f in usable if f["class"] == "DC" and f["pattern"] == "0"]
    counts["chain_test"] = take(chain_test, args.chain_test, "chain_test")

    # Shift-frame credits fail at a later pattern's strobe, because a
    # load shifted with the fault present differs there
    shift_frame = [f for f in usable if f["class"] == "DC" and f["pattern"] not in ("-", "0")]
    counts["shift_crossing"] = take([f for f in shift_frame if f["instance"] in crossing_registers],
                                    args.shift_crossing, "shift_crossing")
    counts["shift_crossing"] += take([f for f in shift_frame if f["instance"] in data_crossing],
                                     args.shift_crossing - counts["shift_crossing"], "shift_crossing")
    counts["shift_frame"] = take(shift_frame, args.shift_frame - counts["shift_crossing"], "shift_frame")
    cycles_given = any(f["cycle"] != "-" for f in faults)
    if cycles_given and counts["shift_crossing"] + counts["shift_frame"] < args.shift_frame:
        sys.exit(f"{args.faults}: {len(shift_frame)} shift-frame credits, {args.shift_frame} wanted")

    # ------------------------------------------------------------------
    # Sites and runs
    # ------------------------------------------------------------------

    # A DC fault acts from power-up, through every pattern up to the one
    # whose unload fails and the next, whose load the tester shifts in
    # meanwhile
    count = 0
    for line in open(args.patterns):
        words = line.split()
        if words[:1] == ["patterns"]:
            count = int(words[1])
            break

    site_of = {}
    with open(args.out, "w") as out:
        out.write("# Generator  dft/sim/fault_pick.py\n")
        out.write(f"# Faults     {args.faults}\n")
        out.write(f"# Seed       {args.seed}\n")
        out.write("# " + ", ".join(f"{key} {value}" for key, value in counts.items()) + "\n")
        out.write("#\n")
        out.write("# run  site  stuck  class  area  pattern  from  expected_pattern  expected_point"
                  "  expected_good  fault  near  expected_cycle\n")
        for run, fault in enumerate(chosen):
            site = site_of.setdefault(fault["name"], len(site_of))
            if fault["class"] == "DC":
                last = min(int(fault["pattern"]) + 1, count - 1)
                pattern, start = ",".join(str(n) for n in range(last + 1)), "powerup"
            elif fault["category"] == "undetectable":
                pattern = start = fault["run"]
            else:
                pattern = start = fault["pattern"]
            out.write(f"{run} {site} {fault['stuck']} {fault['class']} {fault['category']} {pattern} {start} "
                      f"{fault['pattern']} {fault['point']} {fault['good']} {fault['name']} "
                      f"{fault.get('near', '-')} {fault['cycle']}\n")
    print("FAULT_PICK " + ", ".join(f"{key} {value}" for key, value in counts.items())
          + f", {len(site_of)} sites, of {len(faults)} faults ({len(detected)} detected, "
          f"{len(shift_frame)} shift-frame credits, {len(crossing_registers)} registers beside a change of clock "
          f"in the chains, {len(data_crossing)} with D launched by another clock)")
    for area in sorted(areas):
        print(f"FAULT_PICK area {area}: {len(areas[area])} pins")


if __name__ == "__main__":
    main()
