#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_ring.sh: build and run the register ring testbench
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_ring.sh [plusargs...]
# RING_STUBS may name a folder of stand-in units; each file there replaces the
# file of the same name in rtl/.

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${BUILD_DIR:-$root/build/infra/ring_tb}"
kit="$FLOW_HOME/platforms/asap7/verilog"

# ---------------------------------------------------------------- sources
# RTL files are read as libraries, so only modules under the bench's top are
# elaborated.
libraries=()
for file in "$root"/rtl/*.v; do
    name="$(basename "$file")"
    if [[ -n "${RING_STUBS:-}" && -f "$RING_STUBS/$name" ]]; then
        continue
    fi
    libraries+=(-v "$file")
done
sources=()
if [[ -n "${RING_STUBS:-}" ]]; then
    sources+=("$RING_STUBS"/*.v)
fi
libraries+=(-v "$kit/fakeram_256x64.v" -v "$kit/fakeram7_256x32.v" -v "$root/tb/models/fakeram7_64x256.v")

# ---------------------------------------------------------------- build
# Function splitting stays off: Verilator 5.046 splits the long initial
# process across files and loses the join state of its forks.
mkdir -p "$build"
verilator --binary --timing -j "$(nproc)" --output-split-cfuncs 0 \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-SPECIFYIGN \
    --top-module ring_tb --Mdir "$build/obj" -o ring_tb \
    "$root/tests/unit/ring_tb.v" "${sources[@]}" "${libraries[@]}" > "$build/build.log" 2>&1 \
    || { tail -40 "$build/build.log"; exit 1; }

# ---------------------------------------------------------------- run
"$build/obj/ring_tb" "$@" | tee "$build/run.log"
grep -q "ring_tb: PASS" "$build/run.log"
