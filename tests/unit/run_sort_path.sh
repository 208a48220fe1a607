#!/bin/sh
# ----------------------------------------------------------------------------
# run_sort_path.sh: build and run the sort path unit testbench
# ----------------------------------------------------------------------------
# Usage: run_sort_path.sh [ways ...] [-- plusargs]
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/sort}
WAYS_LIST=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    WAYS_LIST="$WAYS_LIST $1"
    shift
done
[ "$1" = "--" ] && shift
[ -n "$WAYS_LIST" ] || WAYS_LIST="16"

RTL="$ROOT/rtl/rapla_sort_fifo2.v \
     $ROOT/rtl/rapla_sort_compare.v \
     $ROOT/rtl/rapla_run_former.v \
     $ROOT/rtl/rapla_pass_ctrl.v \
     $ROOT/rtl/rapla_merge_leaf.v \
     $ROOT/rtl/rapla_merge_node.v \
     $ROOT/rtl/rapla_merge_tree.v \
     $ROOT/rtl/rapla_runbuf_port.v \
     $ROOT/rtl/rapla_cancel.v \
     $ROOT/rtl/rapla_sort_path.v"

status=0
for ways in $WAYS_LIST; do
    dir="$BUILD/ways$ways"
    mkdir -p "$dir"
    verilator --binary --timing --assert -O2 -j 4 \
        -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL \
        --top-module sort_path_tb -GMERGE_WAYS="$ways" \
        --Mdir "$dir/obj" -o sort_path_tb \
        $RTL "$ROOT/tests/unit/sort_path_tb.v" > "$dir/build.log" 2>&1 \
        || { echo "build failed, see $dir/build.log"; exit 1; }
    "$dir/obj/sort_path_tb" "$@" | tee "$dir/run.log"
    grep -q "^PASS" "$dir/run.log" || status=1
done
exit $status
