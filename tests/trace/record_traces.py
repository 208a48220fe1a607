#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# record_traces.py: records the port trace of every testbench run
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.dont_write_bytecode = True

from compare_traces import digest  # noqa: E402

# Runs of the testbench, used when the checkout has no design.json listing them
RUNS = [
    "+test=workload",
    "+test=backpressure +seed=2",
    "+test=axi_random +seed=3",
    "+test=splits +seed=4",
    "+test=freelist +seed=5",
    "+test=batch_sizes +seed=6",
    "+test=reset_start +seed=7 +verilator+rand+reset+2",
    "+test=reset_core +seed=8",
    "+test=reset_ring +seed=9",
    "+test=reset_both +seed=10",
    "+test=ring_cut +seed=11",
    "+test=ring +seed=12",
]
PERIOD_NS = "1.111"
KIT_MODELS = ["fakeram_256x64.v", "fakeram7_256x32.v"]
BENCH_INPUTS = ["tb", "tests/cases", "tests/trace"]


def run_list(root):
    design = root / "design.json"
    if design.is_file():
        plusargs = json.loads(design.read_text()).get("bench", {}).get("plusargs")
        if plusargs:
            return [" ".join(entry) if isinstance(entry, list) else entry for entry in plusargs]
    return RUNS


def rtl_sources(root, rtl):
    design = root / "design.json"
    if design.is_file():
        files = json.loads(design.read_text()).get("files")
        if files:
            return [rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else root / name for name in files]
    return sorted(rtl.glob("*.v"))


def tree_digest(base, names, shown=None):
    """SHA-256 of `find NAMES -type f | LC_ALL=C sort | xargs sha256sum` run in BASE."""
    listing = []
    for name, folder in zip(shown or names, names):
        listing += [(f"{name}/{path.relative_to(base / folder)}", path)
                    for path in (base / folder).rglob("*") if path.is_file()]
    sums = "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}\n"
                   for name, path in sorted(listing, key=lambda item: item[0].encode()))
    return hashlib.sha256(sums.encode()).hexdigest()


def input_digests(root, rtl):
    return {"rtl": tree_digest(rtl.parent, [rtl.name], ["rtl"]),
            " ".join(BENCH_INPUTS): tree_digest(root, BENCH_INPUTS)}


def run_name(plusargs):
    return re.sub(r"[^\w.,=+-]", "_", ",".join(word[1:] for word in shlex.split(plusargs)))


def kit_models(build):
    """The kit's SRAM models with plain overwrite: as shipped they OR each write into the old word."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    models = []
    for name in KIT_MODELS:
        text = (platform / name).read_text()
        fixed = re.sub(r"(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;", r"\1;", text)
        if fixed == text:
            sys.exit(f"record_traces: no OR write found in {platform / name}")
        (build / name).write_text(fixed)
        models.append(build / name)
    return models


def build_bench(root, rtl, build, jobs):
    build.mkdir(parents=True, exist_ok=True)
    sources = rtl_sources(root, rtl)
    sources += [root / "tb" / "models" / "fakeram7_64x256.v", *kit_models(build)]
    sources += sorted((root / "tb").glob("*.sv")) + [root / "tests" / "trace" / "rapla_trace_top.sv"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "rapla_trace_top", f"-I{rtl}", "--Mdir", str(build / "obj"),
               "-o", "trace_bench", "-j", str(jobs), *map(str, sources)]
    log = build / "build.log"
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"record_traces: the build failed, see {log}")
    return build / "obj" / "trace_bench"


def record(program, root, out, plusargs, extra):
    name = run_name(plusargs)
    trace = out / f"{name}.trace"
    log = out / f"{name}.log"
    command = [str(program), *shlex.split(plusargs), *shlex.split(extra), f"+period_ns={PERIOD_NS}",
               f"+trace_file={trace}"]
    with open(log, "w") as output:
        subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    # No name or time in the gzip header, so that equal traces give equal files.
    with open(trace, "rb") as plain, open(f"{trace}.gz", "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=3, mtime=0) as packed:
            packed.write(plain.read())
    trace.unlink()
    lines = [line.strip() for line in log.read_text().splitlines() if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    return name, lines[-1] if lines else "no verdict", digest(Path(f"{trace}.gz"))


def main():
    parser = argparse.ArgumentParser(description="Build the testbench with a port-trace wrapper and record every run.")
    parser.add_argument("out", help="folder for the traces, one NAME.trace.gz and NAME.log per run")
    parser.add_argument("--root", default=str(ROOT), help="checkout to build (default: the one holding this script)")
    parser.add_argument("--rtl", help="RTL folder to build in place of ROOT/rtl")
    parser.add_argument("--plusargs", default="", help="plusargs added to every run, not to its name "
                                                       "(for example +revision=eco)")
    parser.add_argument("--build", help="build folder (default: OUT/build)")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4,
                        help="runs at a time, and threads of the build")
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    rtl = Path(arguments.rtl).resolve() if arguments.rtl else root / "rtl"
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    build = Path(arguments.build).resolve() if arguments.build else out / "build"
    runs = run_list(root)

    # Input digests
    before = input_digests(root, rtl)
    lines = [f"root {root}", f"rtl {rtl}", f"plusargs {arguments.plusargs}"]
    lines += [f"sha256 {files}: {value}" for files, value in before.items()]
    print("\n".join(lines))
    lines += [f"run {plusargs}" for plusargs in runs]
    (out / "inputs.txt").write_text("\n".join(lines) + "\n")

    program = build_bench(root, rtl, build, arguments.jobs)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda plusargs: record(program, root, out, plusargs, arguments.plusargs), runs))
    print(f"{'run':48s} {'verdict':12s} {'clk':>8s} {'ring_clk':>8s} sha256 of the uncompressed trace")
    for name, verdict, (clk_cycles, ring_cycles, value) in results:
        print(f"{name:48s} {verdict[:12]:12s} {clk_cycles:>8} {ring_cycles:>8} {value}")

    # Inputs must not change while the runs read them.
    status = 0
    after = input_digests(root, rtl)
    for files, value in after.items():
        if value != before[files]:
            print(f"record_traces: {files} changed during the recording ({before[files]} before, {value} after)")
            status = 1
    failed = [name for name, verdict, _ in results if not verdict.startswith("BENCH PASS")]
    if failed:
        print(f"record_traces: {len(failed)} of {len(results)} runs without BENCH PASS: {', '.join(failed)}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
