#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_checks.py: testbench runs with the invariant checks bound
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True

CHECKER = "tb/rapla_asm_checks.sv"
FAULTS = "tests/checks/rapla_checks_faults.sv"
PROJECT_MODELS = ["tb/models/fakeram7_64x256.v"]
KIT_MODELS = ["fakeram_256x64.v", "fakeram7_256x32.v"]
CHECKS = ["tag_spread", "queue_fill", "leaf_fill", "former_group", "former_run",
          "size_queue", "buffer_reuse", "bank_fill", "bank_access", "home_read",
          "scan_tie"]
RUN_LIMIT = 600
ERROR = re.compile(r"%Error: .*check (\w+):(.*)")
REPORT = re.compile(r"^CHECK REPORT (\w+) (\S+) (\d+)$")
PLANTED = re.compile(r"^FAULT (\w+) planted")

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each fault is one RTL line, written into the copy with FAULT standing for
# its select. Each entry gives the check that must fire, a text of its
# message and the plusargs of the run.
SELFTEST = [
    ("tag_spread", "tag_spread", "span more than four", "+test=workload", "rapla_merge_leaf.v",
     "    wire [2:0]            follow_batch  = last_pass ? batch + 3'd1 : batch;",
     "    wire [2:0]            follow_batch  = last_pass ? batch + (FAULT ? 3'd4 : 3'd1) : batch;"),
    ("queue_push", "queue_fill", "without space", "+test=workload", "rapla_merge_node.v",
     "    wire       push           = select_left | select_right;",
     "    wire       push           = FAULT ? (left_wins | right_wins) : (select_left | select_right);"),
    ("queue_pop", "queue_fill", "empty queue", "+test=workload", "rapla_pass_ctrl.v",
     "    assign root_pop = root_valid & (~root_final | cancel_space);",
     "    assign root_pop = (root_valid | FAULT) & (~root_final | cancel_space);"),
    ("leaf_fill", "leaf_fill", "reads in flight", "+test=workload", "rapla_merge_leaf.v",
     "    wire       request_next   = readable_next & ~occupancy_next[2];",
     "    wire       request_next   = readable_next & (~occupancy_next[2] | FAULT);"),
    ("former_group", "former_group", "in eight entries", "+test=workload", "rapla_run_former.v",
     "    assign in_take = in_valid & (~sort_full | transfer);",
     "    assign in_take = in_valid & (~sort_full | transfer | FAULT);"),
    ("former_full", "former_group", "full flag", "+test=batch_sizes +seed=6", "rapla_run_former.v",
     "            sort_full  <= (fill_count == 4'd8) | in_last;",
     "            sort_full  <= (fill_count == 4'd8) | (in_last & ~FAULT);"),
    ("former_run", "former_run", "at index", "+test=workload", "rapla_run_former.v",
     "    wire            out_final = out_index == out_count[2:0] - 3'd1;",
     "    wire            out_final = out_index == out_count[2:0] - (FAULT ? 3'd0 : 3'd1);"),
    ("former_count", "former_run", "outside a group", "+test=workload", "rapla_run_former.v",
     "            out_count <= sort_count;",
     "            out_count <= sort_count + {3'd0, FAULT};"),
    ("size_count", "size_queue", "not below batch size", "+test=batch_sizes +seed=6", "rapla_pass_ctrl.v",
     "    wire        final_end = ({1'b0, final_count} + 11'd1) == size_head;",
     "    wire        final_end = ({1'b0, final_count} + (FAULT ? 11'd0 : 11'd1)) == size_head;"),
    ("size_empty", "size_queue", "no batch size waiting", "+test=workload", "rapla_pass_ctrl.v",
     "            if (sink_cancel & final_end) begin",
     "            if (sink_cancel & (final_end | FAULT)) begin"),
    ("size_depth", "size_queue", "in four entries", "+test=workload", "rapla_pass_ctrl.v",
     "                size_write <= size_write + 3'd1;",
     "                size_write <= size_write + (FAULT ? 3'd5 : 3'd1);"),
    ("buffer_reuse", "buffer_reuse", "starts while leaf", "+test=workload", "rapla_pass_ctrl.v",
     "    wire [OWNER_W-1:0] previous_reader = {former_batch_next - 3'd1, READER_PASS};",
     "    wire [OWNER_W-1:0] previous_reader = {former_batch_next - 3'd1, FAULT ? {PASS_BITS{1'b0}} : READER_PASS};"),
    ("bank_prefix", "bank_fill", "is not in its bank", "+test=workload", "rapla_runbuf_port.v",
     "            assign forced[index]    = slot_valid[index] & new_bank[index];",
     "            assign forced[index]    = slot_valid[index] & new_bank[index] & ~FAULT;"),
    ("bank_written", "bank_fill", "above issued", "+test=workload", "rapla_runbuf_port.v",
     "            written_r <= issued_next - {8'd0, behind};",
     "            written_r <= issued_next - {8'd0, behind} + {10'd0, FAULT};"),
    ("bank_slot", "bank_fill", "waits in slot", "+test=workload", "rapla_runbuf_port.v",
     "                    slot_valid[index] <= new_wait[index] | (slot_valid[index] & ~slot_done[index]);",
     "                    slot_valid[index] <= new_wait[index] | (slot_valid[index] & (~slot_done[index] | FAULT));"),
    ("bank_closed", "bank_fill", "closed with", "+test=workload", "rapla_runbuf_port.v",
     "    wire        ending_next = write_valid ? write_last : ending;",
     "    wire        ending_next = FAULT | (write_valid ? write_last : ending);"),
    ("bank_access", "bank_access", "is written while leaves", "+test=workload", "rapla_runbuf_port.v",
     "    assign wanted = read_wanted;",
     "    assign wanted = read_wanted & {4{~FAULT}};"),
    ("scan_tie", "scan_tie", "not 0", "+test=workload", "rapla_asm.v",
     "    assign scan_out = 17'd0;",
     "    assign scan_out = FAULT ? 17'd1 : 17'd0;"),
    ("entry_full", "home_read", "its staging entry is", "+test=workload", "rapla_parker.v",
     "  assign entry_full  = entry_home ? (count == 4'd14) : (count == 4'd15);",
     "  assign entry_full  = entry_home ? ((count == 4'd14) ^ FAULT) : (count == 4'd15);"),
    ("home_address", "home_read", "before the home read", "+test=workload", "rapla_axi_read.v",
     "  assign offset       = chain_valid ? chain_index : {4'd0, home_vertex};",
     "  assign offset       = chain_valid ? chain_index : {4'd0, home_vertex} + {27'd0, FAULT};"),
]


def faulty_rtl(rtl, folder):
    """Copy of the RTL with every fault line in place, each switched by its select."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in rtl:
        text = (ROOT / name).read_text()
        edits = [fault for fault in SELFTEST if fault[4] == Path(name).name]
        for fault, _, _, _, _, original, faulty in edits:
            lines = text.split("\n")
            if lines.count(original) != 1:
                sys.exit(f"run_checks: fault {fault}: {lines.count(original)} lines of {name} match, one expected")
            lines[lines.index(original)] = faulty.replace("FAULT", f"rapla_checks_fault::{fault}")
            text = "\n".join(lines)
        changed = sum(old != new for old, new in zip((ROOT / name).read_text().split("\n"), text.split("\n")))
        if changed != len(edits):
            sys.exit(f"run_checks: {changed} lines of {name} changed, {len(edits)} expected")
        (folder / Path(name).name).write_text(text)
        copies.append(str(folder / Path(name).name))
    return copies


def design_lists(design, rtl):
    data = json.loads((ROOT / design).read_text())
    files = data["files"]
    if rtl:
        files = [str(Path(rtl) / Path(name).name) for name in files]
    bench = data["bench"]
    plusargs = [" ".join(entry) if isinstance(entry, list) else entry for entry in bench["plusargs"]]
    return files, bench["files"], plusargs, str(data["clocks"][0]["period_ns"])


def kit_models(build):
    """The kit's SRAM models with plain overwrite: as shipped they OR each write into the old word."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    models = []
    (build / "kit").mkdir(parents=True, exist_ok=True)
    for name in KIT_MODELS:
        text = (platform / name).read_text()
        fixed, count = re.subn(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", text)
        if count != 1:
            sys.exit(f"run_checks: {count} OR writes found in {platform / name}, one expected")
        (build / "kit" / name).write_text(fixed)
        models.append(str(build / "kit" / name))
    return models


def build_bench(build, sources, jobs):
    if shutil.which("verilator") is None:
        sys.exit("run_checks: verilator not found")
    for source in sources:
        if not (ROOT / source).is_file():
            sys.exit(f"run_checks: missing source {source}")
    if (build / "obj").exists():
        shutil.rmtree(build / "obj")
    verilate = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                "--Mdir", str(build / "obj"), "--cc", "--main", "--exe",
                "--top-module", "rapla_asm_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
                "--output-groups", str(max(jobs, 2)), "--output-split-cfuncs", "1000",
                f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", *sources]
    compile_ = ["make", "-s", "-C", str(build / "obj"), "-f", "Vrapla_asm_tb.mk", f"-j{jobs}",
                "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    log = build / "build.log"
    with open(log, "w") as output:
        for command in (verilate, compile_):
            output.write(shlex.join(command) + "\n")
            output.flush()
            if subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT).returncode:
                sys.exit(f"run_checks: the build failed, see {log}")
    return build / "obj" / "bench"


def run_name(plusargs):
    return re.sub(r"[^\w.,=+-]", "_", ",".join(word[1:] for word in shlex.split(plusargs)))


def run(program, log, words):
    command = [str(program), "+verilator+seed+1", *words]
    try:
        with open(log, "w") as output:
            output.write(shlex.join(command) + "\n")
            output.flush()
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    fired = [(match.group(1), match.group(2).strip()) for match in map(ERROR.search, lines) if match]
    errors = [line for line in lines if "%Error" in line or "%Fatal" in line]
    reports = [match.groups() for match in map(REPORT.match, lines) if match]
    planted = [match.group(1) for match in map(PLANTED.match, lines) if match]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        verdicts.append(next(line for line in verdicts if line.startswith("BENCH FAIL")))
    return {"status": status, "verdict": verdicts[-1] if verdicts else "no verdict", "fired": fired,
            "errors": errors, "reports": reports, "planted": planted}


# ----------------------------------------------------------------------------
# Twelve runs with the checks
# ----------------------------------------------------------------------------

def bench(arguments):
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl, bench_files, plusargs, period = design_lists(arguments.design, arguments.rtl)
    sources = [*kit_models(out), *PROJECT_MODELS, *rtl, *bench_files]
    if CHECKER not in bench_files:
        sources.append(CHECKER)
    print(f"run_checks bench: {arguments.design}, RTL {arguments.rtl or 'as listed'}, {len(plusargs)} runs")
    program = build_bench(out, sources, arguments.jobs)

    def one(entry):
        words = [*shlex.split(entry), f"+period_ns={period}", "+checks_report"]
        return entry, run(program, out / f"{run_name(entry)}.log", words)

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(one, plusargs))

    failed = 0
    print(f"{'run':60s} {'verdict':12s} {'checked edges':>14s}  result")
    for entry, result in results:
        checked = {}
        for name, _, edges in result["reports"]:
            checked.setdefault(name, []).append(int(edges))
        silent = [name for name in CHECKS if not checked.get(name) or sum(checked[name]) == 0]
        problems = []
        if result["status"] != 0:
            problems.append(f"exit status {result['status']}")
        if not result["verdict"].startswith("BENCH PASS"):
            problems.append(result["verdict"])
        problems += [f"check {name} fired: {text}" for name, text in result["fired"][:3]]
        if result["errors"] and not result["fired"]:
            problems.append(result["errors"][0])
        if silent:
            problems.append(f"no checked edge for {', '.join(silent)}")
        edges = max((max(values) for values in checked.values()), default=0)
        print(f"{run_name(entry):60s} {result['verdict'][:12]:12s} {edges:14d}  {'; '.join(problems) or 'pass'}")
        failed += bool(problems)
    instances = {}
    for name, place, _ in results[0][1]["reports"]:
        instances.setdefault(name, set()).add(place)
    print("instances: " + ", ".join(f"{name} {len(instances.get(name, ()))}" for name in CHECKS))
    print(f"run_checks bench: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# One build holds the RTL copy with every fault line. Each run sets one
# select by +check_fault=NAME, and the error limit lets every check that
# fires at the edge report before the $fatal at the falling edge.

def selftest(arguments):
    out = (ROOT / arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    rtl, bench_files, _, period = design_lists("design.json", None)
    sources = [*kit_models(out), *PROJECT_MODELS, FAULTS, *faulty_rtl(rtl, out / "rtl"), *bench_files]
    sources += [CHECKER] if CHECKER not in bench_files else []
    faults = SELFTEST
    if arguments.only:
        faults = [fault for fault in SELFTEST if fault[0] in arguments.only.split(",")]
    print(f"run_checks selftest: {len(faults)} faults")
    program = build_bench(out, sources, arguments.jobs)

    def clean(entry):
        words = [*shlex.split(entry), f"+period_ns={period}", "+checks_report"]
        return entry, run(program, out / f"clean.{run_name(entry)}.log", words)

    def planted(fault):
        words = [*shlex.split(fault[3]), f"+period_ns={period}", f"+check_fault={fault[0]}",
                 "+verilator+error+limit+1000"]
        return fault, run(program, out / f"fault.{fault[0]}.log", words)

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        cleans = list(pool.map(clean, sorted({fault[3] for fault in faults})))
        results = list(pool.map(planted, faults))

    failed = 0
    for entry, result in cleans:
        problems = []
        if result["status"] != 0 or not result["verdict"].startswith("BENCH PASS"):
            problems.append(f"{result['verdict']}, exit status {result['status']}")
        problems += [f"check {name} fired" for name, _ in result["fired"][:3]]
        silent = [name for name in CHECKS if not any(report[0] == name and int(report[2]) for report in result["reports"])]
        if silent:
            problems.append(f"no checked edge for {', '.join(silent)}")
        print(f"no fault, {run_name(entry):40s} {'; '.join(problems) or 'pass'}")
        failed += bool(problems)

    print(f"{'fault':14s} {'file':22s} {'expected':14s} {'fired':14s} result")
    for fault, result in results:
        name, check, text = fault[:3]
        fired = sorted({fired_name for fired_name, _ in result["fired"]})
        problems = []
        if name not in result["planted"]:
            problems.append("fault not planted")
        if fired != [check]:
            problems.append("wrong checks fired" if fired else "no check fired")
        elif not any(text in message for fired_name, message in result["fired"] if fired_name == check):
            problems.append(f"no message with '{text}'")
        if result["verdict"].startswith("BENCH PASS") and result["status"] == 0:
            problems.append("the run passed")
        stamp = next((line.split("]")[0].lstrip("[") for line in result["errors"]
                      if line.startswith("[") and "check " in line), "")
        caught = f"caught at {int(stamp) / 1000:.0f} ns" if stamp.isdigit() else "caught"
        print(f"{name:14s} {fault[4]:22s} {check:14s} {','.join(fired) or '-':14s} {'; '.join(problems) or caught}")
        failed += bool(problems)
    total = len(cleans) + len(results)
    print(f"run_checks selftest: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Build the testbench with the invariant checks and run it.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench", help="every run of a design file, with the checks bound")
    bench_parser.add_argument("--design", default="design.json", help="design file giving RTL, bench and runs")
    bench_parser.add_argument("--rtl", help="folder whose files replace the RTL files of the design file")
    bench_parser.add_argument("--out", default="build/checks/bench/design", help="build and log folder")
    bench_parser.add_argument("--jobs", type=int, default=2, help="runs at a time, and compile jobs")
    selftest_parser = commands.add_parser("selftest", help="one run for each planted fault")
    selftest_parser.add_argument("--out", default="build/checks/selftest", help="build and log folder")
    selftest_parser.add_argument("--jobs", type=int, default=2, help="runs at a time, and compile jobs")
    selftest_parser.add_argument("--only", help="comma-separated fault names")
    arguments = parser.parse_args()
    return bench(arguments) if arguments.command == "bench" else selftest(arguments)


if __name__ == "__main__":
    sys.exit(main())
