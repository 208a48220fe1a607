#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_traces.py: base and ECO traces checked against the model
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(ROOT / "model"))

import rapla_model as model  # noqa: E402
from compare_traces import compare, samples, traces  # noqa: E402

HANDSHAKES = {
    "reads":     ("axi_arvalid", "axi_arready", "axi_araddr"),
    "writes":    ("axi_awvalid", "axi_awready", "axi_awaddr"),
    "summaries": ("sts_valid", "sts_ready", "sts_data"),
}


def accepted(path):
    """Values taken at each read address, write address and summary handshake, in order."""
    state, taken, since = {}, {name: [] for name in HANDSHAKES}, None

    def close(cycle):
        if since is None:
            return
        for name, (valid, ready, data) in HANDSHAKES.items():
            if int(state.get(valid, "0"), 16) == 1 and int(state.get(ready, "0"), 16) == 1:
                taken[name] += [int(state[data], 16)] * (cycle - since)

    for _, domain, cycle, changes in samples(path):
        if domain == "end":
            if cycle is None:
                raise ValueError(f"{path}: no end line")
            close(cycle[0])
            return taken
        if domain == "c":
            close(cycle)
            since = cycle
        state.update(changes)


def case_effects(folder):
    """Cancelled groups, and the reads, writes and summaries of the model in both revisions."""
    params, stream, memory = model.read_case(folder)
    effects = {"groups": 0}
    for revision, eco in (("base", False), ("eco", True)):
        engine = model.Engine(params[2], params[3], memory, eco=eco)
        history = engine.run(stream)
        effects[revision] = {
            "reads":     Counter(address for stats in history for address in stats.reads),
            "writes":    Counter(address for stats in history for address in stats.writes),
            "summaries": [stats.summary.encode() for stats in history],
        }
    _, batches = model.Engine(params[2], params[3], memory).frame(stream)
    for updates, _ in batches:
        groups = {}
        for source, destination, op in updates:
            groups.setdefault((source, destination), []).append(op)
        effects["groups"] += sum(ops[0] == model.INSERT and ops[-1] == model.DELETE for ops in groups.values())
    return effects


def run_cases(log):
    return re.findall(r"^BENCH NOTE case (\w+) \(\s*(?:base|eco)\):", log.read_text(), re.MULTILINE)


def changed(first, second):
    return sum((first - second).values()), sum((second - first).values())


def check_run(name, paths, logs, cases_folder, effects):
    """Report lines and a verdict for one run."""
    cases = run_cases(logs[0])
    if not cases or cases != run_cases(logs[1]):
        return [f"case lists differ or are missing in the logs: {cases} and {run_cases(logs[1])}"], False
    for case in set(cases):
        if case not in effects:
            effects[case] = case_effects(cases_folder / case)
    groups = sum(effects[case]["groups"] for case in cases)
    found = compare(*paths)
    lines = [f"cases {', '.join(cases)}; {groups} groups with an insert first and a delete last"]
    if groups == 0:
        lines.append("identical, as required" if found is None else f"must be identical, differs at {found}")
        return lines, found is None
    lines.append(f"differs at {found}" if found else "identical")

    # Trace against model
    taken = [accepted(path) for path in paths]
    good = True
    for kind in ("reads", "writes"):
        trace = changed(Counter(taken[0][kind]), Counter(taken[1][kind]))
        wanted = [Counter(), Counter()]
        for case in cases:
            wanted[0] += effects[case]["base"][kind]
            wanted[1] += effects[case]["eco"][kind]
        expected = changed(*wanted)
        same = Counter(taken[0][kind]) - Counter(taken[1][kind]) == wanted[0] - wanted[1] \
            and Counter(taken[1][kind]) - Counter(taken[0][kind]) == wanted[1] - wanted[0]
        lines.append(f"block {kind}: {len(taken[0][kind])} base, {len(taken[1][kind])} ECO; "
                     f"{trace[0]} only in base, {trace[1]} only in ECO; model {expected[0]} and {expected[1]}"
                     f"{'' if same else ', ADDRESSES DIFFER FROM THE MODEL'}")
        good &= same
    summaries = taken[0]["summaries"], taken[1]["summaries"]
    differing = sum(a != b for a, b in zip(*summaries))
    expected = sum(sum(a != b for a, b in zip(effects[case]["base"]["summaries"], effects[case]["eco"]["summaries"]))
                   for case in cases)
    counted = len(summaries[0]) == len(summaries[1])
    lines.append(f"summaries: {len(summaries[0])} base, {len(summaries[1])} ECO, {differing} differ; "
                 f"model {expected} differ{'' if counted and differing == expected else ', DIFFERS FROM THE MODEL'}")
    return lines, good and counted and differing == expected


def main():
    parser = argparse.ArgumentParser(description="Check the ECO revision's traces against the base revision's: runs "
                                                 "without a cancelled group must be identical, the others must "
                                                 "differ in reads, writes and summaries as the model does.")
    parser.add_argument("base", help="folder of traces and logs of the base revision")
    parser.add_argument("eco", help="folder of traces and logs of the ECO revision")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"), help="folder of the test cases")
    arguments = parser.parse_args()

    folders = [Path(arguments.base), Path(arguments.eco)]
    found = [traces(folder) for folder in folders]
    names = sorted(found[0].keys() | found[1].keys())
    if not names:
        print("no traces found")
        return 2
    effects, misses = {}, 0
    for name in names:
        if name not in found[0] or name not in found[1]:
            lines, good = [f"only in {folders[0] if name in found[0] else folders[1]}"], False
        else:
            logs = [folder / f"{name}.log" for folder in folders]
            lines, good = check_run(name, (found[0][name], found[1][name]), logs, Path(arguments.cases), effects)
        print(f"{name}: {'meets' if good else 'MISSES'}")
        for line in lines:
            print(f"    {line}")
        misses += not good
    print(f"{misses} of {len(names)} runs miss")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
