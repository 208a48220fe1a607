#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_traces.py: first port difference between two trace folders
# ----------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import sys
from pathlib import Path

DOMAINS = {"c": "clk", "r": "ring_clk"}

# Transfers counted per run, as cycles in which all listed ports are high
TRANSFERS = {
    "updates":         ("c", ("upd_valid", "upd_ready")),
    "credits":         ("c", ("upd_credit",)),
    "summaries":       ("c", ("sts_valid", "sts_ready")),
    "read addresses":  ("c", ("axi_arvalid", "axi_arready")),
    "read beats":      ("c", ("axi_rvalid", "axi_rready")),
    "write addresses": ("c", ("axi_awvalid", "axi_awready")),
    "write beats":     ("c", ("axi_wvalid", "axi_wready")),
    "write responses": ("c", ("axi_bvalid", "axi_bready")),
    "ring frames in":  ("r", ("ring_in_valid",)),
    "ring frames out": ("r", ("ring_out_valid",)),
}


def open_trace(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def samples(path):
    """Yields (time, domain, cycle, {port: value}) in file order, and finally (time, 'end', counts, {})."""
    key, changes = None, {}
    with open_trace(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields[1] == "end":
                if key:
                    yield (*key, changes)
                yield int(fields[0]), "end", (int(fields[2]), int(fields[3])), {}
                return
            sample = (int(fields[0]), fields[1], int(fields[2]))
            if sample != key:
                if key:
                    yield (*key, changes)
                key, changes = sample, {}
            changes[fields[3]] = fields[4]
    if key:
        yield (*key, changes)
    yield None, "end", None, {}


def digest(path):
    """(clk cycles, ring_clk cycles, SHA-256 of the uncompressed trace); cycles are None without an end line."""
    hasher, cycles = hashlib.sha256(), (None, None)
    with open_trace(path) as lines:
        for line in lines:
            hasher.update(line.encode())
            fields = line.split()
            if len(fields) == 4 and fields[1] == "end":
                cycles = (int(fields[2]), int(fields[3]))
    return (*cycles, hasher.hexdigest())


def transfers(path):
    """Transfers of each kind in TRANSFERS, and the clk and ring_clk cycles of the run."""
    state, counts, since = {}, dict.fromkeys(TRANSFERS, 0), {"c": None, "r": None}

    def close(domain, cycle):
        if since[domain] is not None:
            for name, (where, ports) in TRANSFERS.items():
                if where == domain and all(int(state.get(port, "0"), 16) == 1 for port in ports):
                    counts[name] += cycle - since[domain]
        since[domain] = cycle

    for _, domain, cycle, changes in samples(path):
        if domain == "end":
            if cycle is None:
                raise ValueError(f"{path}: no end line")
            close("c", cycle[0])
            close("r", cycle[1])
            return {**counts, "clk cycles": cycle[0], "ring_clk cycles": cycle[1]}
        close(domain, cycle)
        state.update(changes)


def transfer_changes(first, second):
    """Lines naming each count that differs between two traces."""
    counts = (transfers(first), transfers(second))
    return [f"{name} {counts[0][name]} -> {counts[1][name]} ({counts[1][name] - counts[0][name]:+d})"
            for name in counts[0] if counts[0][name] != counts[1][name]]


def traces(folder):
    return {path.name.split(".trace")[0]: path for path in Path(folder).glob("*.trace*")}


def list_digests(folder):
    found = traces(folder)
    for name in sorted(found):
        clk_cycles, ring_cycles, value = digest(found[name])
        print(f"{name:48s} {clk_cycles} {ring_cycles} {value}")
    return 0 if found else 2


def compare(first, second):
    """None if the traces agree, else a description of the first difference."""
    state = ({}, {})
    streams = (samples(first), samples(second))
    heads = [next(streams[0]), next(streams[1])]
    while True:
        if heads[0][1] == "end" and heads[1][1] == "end":
            if heads[0][2] != heads[1][2]:
                return f"the runs end differently: {heads[0][2]} and {heads[1][2]} (clk, ring_clk) cycles"
            return None
        # the next sample point in time, from either trace
        order = [(head[0] if head[1] != "end" else float("inf"), head[1] != "c") for head in heads]
        point = min(order)
        taken = [order[side] == point for side in (0, 1)]
        side = 0 if taken[0] else 1
        when, domain, cycle = heads[side][0], heads[side][1], heads[side][2]
        touched = set()
        for index in (0, 1):
            if taken[index]:
                state[index].update(heads[index][3])
                touched |= set(heads[index][3])
                heads[index] = next(streams[index])
        for port in sorted(touched):
            values = (state[0].get(port), state[1].get(port))
            if values[0] != values[1]:
                return (f"{DOMAINS[domain]} cycle {cycle} (time {when} ps), port {port}: "
                        f"{values[0]} in {first.parent.name}, {values[1]} in {second.parent.name}")


def main():
    parser = argparse.ArgumentParser(description="Compare two folders of port traces run by run, or list the "
                                                 "clk and ring_clk cycles and SHA-256 of each trace in one folder.")
    parser.add_argument("first", help="folder of traces")
    parser.add_argument("second", nargs="?", help="folder of traces to compare with")
    parser.add_argument("--counts", action="store_true",
                        help="also list, for each run that differs, the counts of updates, summaries, "
                             "AXI and ring transfers and cycles that differ")
    arguments = parser.parse_args()

    if arguments.second is None:
        return list_digests(arguments.first)
    folders = [Path(arguments.first), Path(arguments.second)]
    names = [traces(folder) for folder in folders]
    differences = 0
    for name in sorted(names[0].keys() | names[1].keys()):
        if name not in names[0] or name not in names[1]:
            print(f"{name}: only in {folders[0] if name in names[0] else folders[1]}")
            differences += 1
            continue
        found = compare(names[0][name], names[1][name])
        if found:
            print(f"{name}: differs at {found}")
            differences += 1
            if arguments.counts:
                for line in transfer_changes(names[0][name], names[1][name]) or ["no count differs"]:
                    print(f"    {line}")
        else:
            print(f"{name}: same")
    if not names[0] and not names[1]:
        print("no traces found")
        return 2
    print(f"{differences} of {len(names[0].keys() | names[1].keys())} runs differ")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
