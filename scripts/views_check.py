# ----------------------------------------------------------------------------
# views_check.py: checks of one revision's hand-off views
# ----------------------------------------------------------------------------
# Run as: python3 scripts/views_check.py FOLDER --gds 6_final.gds
# Every failure is printed, and the exit status is 1 if there was one.

import argparse
import re
import sys
from pathlib import Path

DESIGN = "rapla_asm"
CLOCKS = ("clk", "ring_clk")
MODES = ("func", "shift")

# Supply voltage of each corner's libraries
CORNERS = {"SS": 0.63, "TT": 0.70, "FF": 0.77}

PHYSICAL_CELLS = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s")


class Checks:
    def __init__(self):
        self.failures = []

    def fail(self, view, message):
        self.failures.append(f"{view}: {message}")

    def expect(self, condition, view, message):
        if not condition:
            self.fail(view, message)
        return condition


def bits(name, high, low):
    if high is None:
        return [name]
    step = -1 if high > low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# ---------------------------------------------------------------- netlist
def netlist_ports(text):
    header = re.search(rf"^module {DESIGN}\b.*?;(.*?)^\s*\w+\s+\w+\s*\(", text, re.S | re.M)
    if not header:
        return None
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
    for direction, high, low, name in pattern.findall(header.group(1)):
        high = int(high) if high else None
        low = int(low) if low else None
        for bit in bits(name, high, low):
            ports[bit] = direction
    return ports


# ---------------------------------------------------------------- LEF
def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        pins[name] = (use.group(1) if use else "", direction.group(1).lower() if direction else "")
    return pins


# ---------------------------------------------------------------- Liberty
def liberty_pins(text):
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "clock": re.search(r"\bclock\s*:\s*true", body) is not None,
            "arcs": len(re.findall(r"\btiming\(\)", body)),
        }
    return pins


def ranges(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(index)
    found = []
    for base, indices in sorted(buses.items()):
        if None in indices:
            found.append(base)
        else:
            found.append(f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{indices[0]}]")
    return found


def check_liberty(checks, path, corner, ports, supplies):
    view = path.name
    text = path.read_text()
    checks.expect(re.search(rf'\bcell\s*\(\s*"?{DESIGN}"?\s*\)', text), view, f"no cell {DESIGN}")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if checks.expect(voltage, view, "no nom_voltage"):
        checks.expect(abs(float(voltage.group(1)) - CORNERS[corner]) < 1e-6, view,
                      f"nom_voltage {voltage.group(1)}, the {corner} libraries are at {CORNERS[corner]}")
    pins = liberty_pins(text)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - set(supplies))
    checks.expect(not missing, view, f"{len(missing)} ports missing: {' '.join(missing[:10])}")
    checks.expect(not extra, view, f"{len(extra)} pins that are neither port nor supply: {' '.join(extra[:10])}")
    for supply in sorted(set(pins) & set(supplies)):
        checks.expect(pins[supply]["arcs"] == 0, view, f"supply pin {supply} has timing arcs")
    for name in sorted(set(pins) & set(ports)):
        direction = pins[name]["direction"]
        checks.expect(direction == ports[name], view, f"{name} is {direction or 'without direction'}, "
                                                      f"the netlist has {ports[name]}")
    for clock in CLOCKS:
        if clock in pins:
            checks.expect(pins[clock]["clock"], view, f"{clock} is not a clock pin")
    untimed = sorted(name for name in set(pins) & set(ports) if pins[name]["arcs"] == 0)
    return len(pins), untimed


# ---------------------------------------------------------------- SPEF
def check_spef(checks, path, ports):
    view = path.name
    design = None
    listed = set()
    section = ""
    with path.open() as spef:
        for line in spef:
            fields = line.split()
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                break
            elif section == "ports" and fields:
                listed.add(fields[0].replace("\\", ""))
    checks.expect(design == DESIGN, view, f"*DESIGN is {design}, not {DESIGN}")
    checks.expect(section == "nets", view, "no *D_NET after the ports")
    missing = sorted(set(ports) - listed)
    checks.expect(not missing, view, f"{len(missing)} ports missing from *PORTS: {' '.join(missing[:10])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--gds", type=Path, required=True, help="the final GDS that was copied")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--func-sdc", type=Path, help="the mission-mode SDC copied (default: the one in --constraints)")
    parser.add_argument("--shift-sdc", type=Path, help="the shift-mode SDC copied (default: the one in --constraints)")
    arguments = parser.parse_args()
    folder = arguments.folder
    checks = Checks()

    views = {
        "gds": folder / f"{DESIGN}.gds",
        "lef": folder / f"{DESIGN}.lef",
        "netlist": folder / f"{DESIGN}.v",
    }
    for corner in CORNERS:
        views[f"liberty {corner}"] = folder / f"{DESIGN}_{corner}.lib"
        views[f"spef {corner}"] = folder / f"{DESIGN}_{corner}.spef"
    for mode in MODES:
        views[f"sdc {mode}"] = folder / f"{DESIGN}_{mode}.sdc"

    # ---------------------------------------------------------------- presence
    present = {}
    for kind, path in views.items():
        if not path.is_file():
            checks.fail(path.name, "missing")
        elif path.stat().st_size == 0:
            checks.fail(path.name, "empty")
        else:
            present[kind] = path
        print(f"{kind:12} {path}  {path.stat().st_size if path.is_file() else 0:>12,} bytes")

    # ---------------------------------------------------------------- copies
    if "gds" in present:
        checks.expect(present["gds"].read_bytes() == arguments.gds.read_bytes(), "gds",
                      f"differs from {arguments.gds}")
    for mode in MODES:
        if f"sdc {mode}" in present:
            source = arguments.constraints / f"{DESIGN}_{mode}.sdc"
            given = arguments.func_sdc if mode == "func" else arguments.shift_sdc
            if given:
                source = given
            checks.expect(present[f"sdc {mode}"].read_bytes() == source.read_bytes(), f"sdc {mode}",
                          f"differs from {source}")

    # ---------------------------------------------------------------- netlist
    ports = None
    if "netlist" in present:
        text = present["netlist"].read_text()
        ports = netlist_ports(text)
        if checks.expect(ports, "netlist", f"no module {DESIGN} with port declarations"):
            for clock in CLOCKS:
                checks.expect(ports.get(clock) == "input", "netlist", f"no input {clock}")
            physical = [line.split()[0] for line in text.splitlines() if PHYSICAL_CELLS.match(line)]
            checks.expect(not physical, "netlist", f"{len(physical)} filler, tap or decap instances")
            print(f"netlist ports: {len(ports)} bits, "
                  f"{sum(1 for d in ports.values() if d == 'input')} in, "
                  f"{sum(1 for d in ports.values() if d == 'output')} out")
    if not ports:
        checks.fail("netlist", "no ports to compare the other views with")
        ports = {}

    # ---------------------------------------------------------------- LEF
    supplies = set()
    if "lef" in present:
        text = present["lef"].read_text()
        checks.expect(re.search(rf"^MACRO {DESIGN}\s*$", text, re.M), "lef", f"no MACRO {DESIGN}")
        pins = lef_pins(text)
        signals = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
        supplies = {name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")}
        missing = sorted(set(ports) - signals)
        extra = sorted(signals - set(ports))
        checks.expect(not missing, "lef", f"{len(missing)} ports missing: {' '.join(missing[:10])}")
        checks.expect(not extra, "lef", f"{len(extra)} signal pins that are no port: {' '.join(extra[:10])}")
        for name in sorted(signals & set(ports)):
            direction = pins[name][1]
            checks.expect(direction == ports[name], "lef", f"{name} is {direction or 'without direction'}, "
                                                           f"the netlist has {ports[name]}")
        for use in ("POWER", "GROUND"):
            checks.expect(any(u == use for u, _ in pins.values()), "lef", f"no {use.lower()} pin")
        checks.expect(re.search(r"^\s*OBS\s*$", text, re.M), "lef", "no obstructions")
        print(f"lef pins: {len(signals)} signal, {len(pins) - len(signals)} supply")

    # ---------------------------------------------------------------- Liberty
    for corner in CORNERS:
        if f"liberty {corner}" in present:
            count, untimed = check_liberty(checks, present[f"liberty {corner}"], corner, ports, supplies)
            print(f"liberty {corner}: {count} pins; ports without arcs: {' '.join(ranges(untimed)) or 'none'}")

    # ---------------------------------------------------------------- SPEF
    for corner in CORNERS:
        if f"spef {corner}" in present:
            check_spef(checks, present[f"spef {corner}"], ports)

    for failure in checks.failures:
        print(f"FAIL {failure}")
    if checks.failures:
        print(f"views_check: FAIL, {len(checks.failures)} failures in {folder}")
        return 1
    print(f"views_check: PASS, {len(views)} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
