#!/bin/bash
# ----------------------------------------------------------------------------
# run_block_path.sh: builds and runs the block path unit testbench
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/block}
mkdir -p "$build"

sources="$root/rtl/rapla_block_adder.v  $root/rtl/rapla_block_compare.v $root/rtl/rapla_block_update.v
         $root/rtl/rapla_block_merge.v  $root/rtl/rapla_parker.v        $root/rtl/rapla_stage_ctrl.v
         $root/rtl/rapla_axi_read.v     $root/rtl/rapla_axi_write.v     $root/rtl/rapla_freelist.v
         $root/rtl/rapla_summary.v      $root/rtl/rapla_block_path.v"

verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module block_path_tb -Mdir "$build/obj" -o block_path_tb \
  "$root/tests/unit/block_path_tb.v" $sources > "$build/verilate.log" 2>&1 \
  || { cat "$build/verilate.log"; exit 1; }

status=0
run() {
  name=$1
  shift
  "$build/obj/block_path_tb" "$@" > "$build/$name.log" 2>&1
  result=$(grep -E "^block_path: [0-9]+ passed, [0-9]+ failed" "$build/$name.log")
  echo "$name: ${result:-no result line}"
  case "$result" in
    *" 0 failed") ;;
    *) status=1 ;;
  esac
}

# Functional cases under random latency, reordering and ready stalls
for seed in 1 2 3 4 5 6 7 8; do
  run "cases_seed$seed" +verilator+seed+$seed
done

# Revisited vertices with splits and chains, random AXI timing, all entries in use
for seed in 1 2 3 4; do
  run "stress_seed$seed" +stress +verilator+seed+$seed
  grep -E "^peak" "$build/stress_seed$seed.log"
done

# Throughput workload at a 100-cycle full-rate memory
run throughput +perf +verilator+seed+1
grep -E "^batch|^peak" "$build/throughput.log"

# The final image check must reject a wrong expectation
"$build/obj/block_path_tb" +corrupt +verilator+seed+1 > "$build/corrupt.log" 2>&1
if grep -q "FAIL final memory image" "$build/corrupt.log"; then
  echo "corrupt: rejected as it must be"
else
  echo "corrupt: NOT rejected"
  status=1
fi

# Generic cell count of the path, on request: run_block_path.sh size
if [ "${1:-}" = "size" ]; then
  yosys -q -l "$build/size.log" -p "read_slang $(echo $sources) --top rapla_block_path; synth -flatten -top rapla_block_path; stat" > /dev/null 2>&1
  grep -E "^ +[0-9]+ +cells$" "$build/size.log" | tail -1 | sed 's/^ */generic cells: /; s/ cells$//'
fi

exit $status
