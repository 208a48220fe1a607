#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budget_table.py: setup budget table from the path reports
# ----------------------------------------------------------------------------
# Run as: python3 scripts/budget_table.py FOLDER [--selftest]. FOLDER holds
# the reports of flow/scripts/budget.tcl. Every class's worst path is split
# into clock latencies, cell and wire delay, setup, uncertainty,
# reconvergence credit and OCV, and the parts must add up to the slack.

import glob
import os
import re
import sys

EDGE = re.compile(r"^\s*((?:-?\d+\.\d+\s+|\d+\s+)+)([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class ReportError(Exception):
    pass


def entries(lines):
    found = []
    for line in lines:
        match = EDGE.match(line)
        if match:
            numbers = match.group(1).split()
            found.append(("point", len(numbers), float(numbers[-2]), float(numbers[-1]), match.group(3)))
        elif line.strip().endswith("input external delay"):
            numbers = line.split()
            found.append(("external", 0, float(numbers[0]), float(numbers[1]), ""))
    return found


def check_steps(path, found):
    for before, after in zip(found, found[1:]):
        if abs(before[3] + after[2] - after[3]) > 0.15:
            raise ReportError(f"{path}: {after[4] or 'external delay'} at {after[3]:.1f} does not follow "
                              f"{before[3]:.1f} plus {after[2]:.1f}")


def parse(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((l.split(":", 1)[1].split()[0] for l in lines if l.startswith("Startpoint:")), None)
    end = next((l.split(":", 1)[1].split()[0] for l in lines if l.startswith("Endpoint:")), None)
    arrival_end = next((i for i, l in enumerate(lines) if l.strip().endswith("data arrival time")), None)
    slack_line = next((l for l in lines if l.strip().endswith(("slack (VIOLATED)", "slack (MET)"))), None)
    if None in (start, end, arrival_end, slack_line):
        raise ReportError(f"{path}: no start, end, arrival or slack line")
    slack = float(slack_line.split()[0])

    # Launch: the start's clock pin, or the external delay of a port
    launch_path = entries(lines[:arrival_end])
    check_steps(path, launch_path)
    launch = next((i for i, e in enumerate(launch_path)
                   if e[0] == "external" or e[4].startswith(start + "/")), None)
    if launch is None:
        raise ReportError(f"{path}: start point {start} not on the path")
    kind, _, delay, time, _ = launch_path[launch]
    external = delay if kind == "external" else 0.0
    launch_latency = time - external

    clock_to_output = cell = wire = 0.0
    for index, (kind, count, delay, time, pin) in enumerate(launch_path[launch + 1:]):
        if count < 4:
            wire += delay
        elif index == 0 and external == 0.0:
            clock_to_output = delay
        else:
            cell += delay
    arrival = launch_path[-1][3]

    # Capture: the clock edge, the latency to the capturing pin (or to the
    # reference register of a port), then the signed adjustments
    capture_lines = lines[arrival_end + 1:]
    required_end = next((i for i, l in enumerate(capture_lines) if l.strip().endswith("data required time")), None)
    if required_end is None:
        raise ReportError(f"{path}: no required time")
    capture_lines = capture_lines[:required_end]
    edge = next((l for l in capture_lines if l.strip().endswith(("(rise edge)", "max_delay"))), None)
    if edge is None:
        raise ReportError(f"{path}: no capture edge")
    period = float(edge.split()[1] if edge.strip().endswith("(rise edge)") else edge.split()[0])
    capture_path = [e for e in entries(capture_lines) if e[0] == "point"]
    check_steps(path, capture_path)
    capture_latency = capture_path[-1][3] - period if capture_path else 0.0
    named = {}
    for line in capture_lines:
        for label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                      "output external delay"):
            if line.strip().endswith(label):
                named[label] = float(line.split()[0])

    setup = -(named.get("library setup time", 0.0) + named.get("output external delay", 0.0))
    uncertainty = -named.get("clock uncertainty", 0.0)
    crpr = named.get("clock reconvergence pessimism", 0.0)
    required = period + capture_latency - uncertainty + crpr - setup
    # Each printed figure is rounded to 0.1 ps
    tolerance = 0.05 * (len(launch_path) + len(capture_path) + 4)
    if abs(required - arrival - slack) > tolerance:
        raise ReportError(f"{path}: parts give {required - arrival:.1f} ps, the report {slack:.1f}")
    if abs(launch_latency + external + clock_to_output + cell + wire - arrival) > tolerance:
        raise ReportError(f"{path}: launch parts give {launch_latency + external + clock_to_output + cell + wire:.1f}, the arrival is {arrival:.1f}")
    return {
        "start": start, "end": end, "slack": slack, "launch": launch_latency, "capture": capture_latency,
        "clock_to_output": clock_to_output, "cell": cell, "wire": wire, "external": external,
        "setup": setup, "uncertainty": uncertainty, "crpr": crpr, "period": period,
    }


def table(folder):
    rows = []
    for derated in sorted(glob.glob(os.path.join(folder, "*.derated.rpt"))):
        name = os.path.basename(derated)[: -len(".derated.rpt")]
        underated = derated.replace(".derated.", ".underated.")
        parts = parse(derated)
        plain = parse(underated)
        if (parts["start"], parts["end"]) != (plain["start"], plain["end"]):
            raise ReportError(f"{name}: the reports without derates time another path")
        parts["ocv"] = plain["slack"] - parts["slack"]
        rows.append((name, parts))
    if not rows:
        raise ReportError(f"{folder}: no reports")
    return rows


def show(rows):
    header = f"{'Class':<15} {'Slack':>7} {'Launch':>7} {'Capture':>8} {'Skew':>6} {'CK-Q':>6} " \
             f"{'Cells':>7} {'Wires':>6} {'Outside':>7} {'Setup':>6} {'Uncert':>6} {'CRPR':>6} {'OCV':>6}"
    print(header)
    for name, p in rows:
        print(f"{name:<15} {p['slack']:7.1f} {p['launch']:7.1f} {p['capture']:8.1f} "
              f"{p['launch'] - p['capture']:6.1f} {p['clock_to_output']:6.1f} {p['cell']:7.1f} "
              f"{p['wire']:6.1f} {p['external']:7.1f} {p['setup']:6.1f} {p['uncertainty']:6.1f} "
              f"{p['crpr']:6.1f} {p['ocv']:6.1f}")
    for name, p in rows:
        print(f"{name}: {p['start']} -> {p['end']}")


# A copy of the reports with one fault each must fail
FAULTS = {
    "setup line dropped": lambda text: re.sub(r"(?m)^.*library setup time\n", "", text, count=1),
    "slack changed": lambda text: re.sub(r"(?m)^(\s*)(-?\d+\.\d)(\s+slack)", r"\g<1>999.9\3", text, count=1),
    "cell delay changed": lambda text: re.sub(r"(?m)^(\s+\d+\s+\S+\s+\S+\s+)(\d+\.\d)(\s+\S+ [v^] _)",
                                              lambda m: f"{m.group(1)}{float(m.group(2)) + 5:.1f}{m.group(3)}", text, count=1),
}


def selftest(folder):
    import shutil
    import tempfile
    table(folder)
    for name, fault in FAULTS.items():
        with tempfile.TemporaryDirectory() as scratch:
            for path in glob.glob(os.path.join(folder, "*.rpt")):
                shutil.copy(path, scratch)
            victim = os.path.join(scratch, "block_merger.derated.rpt")
            with open(victim) as handle:
                text = handle.read()
            damaged = fault(text)
            if damaged == text:
                raise ReportError(f"selftest: the fault '{name}' changed nothing")
            with open(victim, "w") as handle:
                handle.write(damaged)
            try:
                table(scratch)
            except ReportError as error:
                print(f"selftest: '{name}' fails: {error}")
                continue
            raise ReportError(f"selftest: the fault '{name}' passed")
    print("selftest: PASS")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: budget_table.py FOLDER [--selftest]")
    try:
        if "--selftest" in sys.argv:
            selftest(sys.argv[1])
        else:
            show(table(sys.argv[1]))
    except (OSError, ReportError, ValueError) as error:
        sys.exit(f"FAIL {error}")
