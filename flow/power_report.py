#!/usr/bin/env python3
"""Power of a sign-off run by group, unit, clock gate and ungated register."""

import collections
import csv
import json
import re
import sys
from pathlib import Path

CLOCKS = ("core_clk", "sample_clk", "reg_clk")


def fail(message):
    print(f"POWER: error: {message}")
    sys.exit(1)


def read_activity(path, duty=False):
    activity = {}
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"unparsed activity line: {line[:80]}")
        activity[match.group(1).replace("\\", "")] = float(match.group(3 if duty else 2))
    return activity


def read_netlist(path):
    gates = {}
    flops = collections.defaultdict(list)
    text = path.read_text()
    for cell, name, body in re.findall(r"\n\s+(sg13g2_\w+)\s+(\\?\S+)\s+\((.*?)\);", text, re.S):
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        if "lgcp" in cell:
            gates[pins["GCLK"]] = (name, pins["CLK"])
        elif "dfrbp" in cell:
            flops[pins["CLK"]].append(name)
    return gates, flops


def kind_of(instance, cell):
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "clock tree"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    if "lgcp" in cell:
        return "clock gates"
    if "dfrbp" in cell:
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"(load_slew|fanout|rebuffer|input|output|wire|split|max_length)", instance):
        return "repair buffers"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, ties and diodes"
    return "logic"


def main():
    if len(sys.argv) != 3:
        fail("usage: power_report.py SIGNOFF_RUN SYNTH_NETLIST")
    run = Path(sys.argv[1])
    report = json.loads((run / "report.json").read_text())
    figures = report["checks"]["power"]["figures"]
    power = {row["instance"]: row for row in csv.DictReader(open(run / "power/instances.tsv"), delimiter="\t")}
    activity = read_activity(run / "activity/activity.tcl")
    gates, flops = read_netlist(Path(sys.argv[2]))
    rates = {clock: activity[clock] for clock in CLOCKS}

    # Groups as the sign-off reports them
    print("POWER: groups of the sign-off run, mW")
    for name in ("power", "clock_power", "sequential_power", "combinational_power", "macro_power", "leakage_power"):
        print(f"POWER:   {name:22s} {figures[name + '_mw']['value']:8.3f}")
    print(f"POWER:   {'workload_ns':22s} {figures['workload_ns']['value']:.3f}")

    # Cells by kind and by unit
    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    for instance, row in power.items():
        watts = float(row["total_w"])
        kind = kind_of(instance, row["cell"])
        kinds[kind][0] += 1
        kinds[kind][1] += watts
        unit = instance.split(".")[0] if instance.startswith("u_") else kind
        units[unit][0] += 1
        units[unit][1] += watts
    print("POWER: cells by kind: cells, mW")
    for kind, (count, watts) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"POWER:   {kind:22s} {count:7d} {watts * 1e3:8.3f}")
    print("POWER: cells by unit (cells that repairs added count by kind): cells, mW")
    for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"POWER:   {unit:22s} {count:7d} {watts * 1e3:8.3f}")

    # Registers by clock gate, and those on a free clock
    print("POWER: registers by clock gate: flops, open share of clock edges, D toggles per clock edge, register mW, uW per flop")
    rows = []
    missing = 0
    for net, names in flops.items():
        if net in gates:
            gate, clock = gates[net]
            share = activity.get(gate + ".GCLK")
            if share is None:
                fail(f"no activity on {gate}.GCLK")
            share /= rates[clock]
        elif net in rates:
            gate, clock, share = "(none)", net, 1.0
        else:
            fail(f"register clock net {net} is neither a clock nor a gate output")
        watts = 0.0
        toggles = sum(activity.get(name + ".D", 0.0) for name in names) / len(names) / rates[clock]
        for name in names:
            if name not in power:
                missing += 1
                continue
            watts += float(power[name]["total_w"])
        rows.append((watts, gate, clock, len(names), share, toggles))
    if missing:
        fail(f"{missing} registers of the netlist have no power in the run")
    rows.sort(reverse=True)
    for watts, gate, clock, count, share, toggles in rows:
        print(f"POWER:   {gate:52s} {clock:10s} {count:5d} {share:6.3f} {toggles:6.3f} {watts * 1e3:7.3f} {watts * 1e6 / count:6.2f}")

    print("POWER: registers on a free clock, by name: flops, D and Q toggles per clock edge, mW")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for clock in CLOCKS:
        for name in flops.get(clock, []):
            register = re.sub(r"(\[\d+\])?\$.*$", "", name)
            entry = groups[(clock, register)]
            entry[0] += 1
            entry[1] += float(power[name]["total_w"])
            entry[2] += activity.get(name + ".Q", 0.0) / rates[clock]
            entry[3] += activity.get(name + ".D", 0.0) / rates[clock]
    for (clock, register), (count, watts, toggles, inputs) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"POWER:   {register:52s} {clock:10s} {count:5d} {inputs / count:6.3f} {toggles / count:6.3f} "
              f"{watts * 1e3:7.3f}")

    # SRAMs: power, and how often each port is enabled, or idle with a mode pin high
    duty = read_activity(run / "activity/activity.tcl", duty=True)
    print("POWER: SRAMs: mW, and per port the share of time that MEN, WEN and REN are high, and that MEN is "
          "low with WEN or REN high, at least (the activity gives each pin alone)")
    for instance, row in sorted(power.items()):
        if not row["cell"].startswith("RM_IHPSG13"):
            continue
        ports = []
        for port in ("A", "B"):
            pins = [duty.get(f"{instance}.{port}_{pin}") for pin in ("MEN", "WEN", "REN")]
            if pins[0] is None:
                continue
            if None in pins:
                fail(f"no activity on the {port} port of {instance}")
            enabled, write, read = pins
            idle_mode = max(0.0, write - enabled, read - enabled)
            ports.append(f"{port} {enabled:.3f} {write:.3f} {read:.3f} idle {idle_mode:.3f}")
        if not ports:
            fail(f"no activity on the ports of {instance}")
        print(f"POWER:   {instance:32s} {float(row['total_w']) * 1e3:6.3f}  " + "  ".join(ports))


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the run: {error}")
