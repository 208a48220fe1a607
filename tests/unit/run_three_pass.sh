#!/bin/sh
# ----------------------------------------------------------------------------
# run_three_pass.sh: build and run the three-pass sort path testbench
# ----------------------------------------------------------------------------
# Usage: run_three_pass.sh (BUILD names the build folder)
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/three_pass}
mkdir -p "$BUILD"

# RTL files are read as libraries, so the bench's own macro models win.
LIBRARIES=""
for file in "$ROOT"/rtl/*.v; do
    LIBRARIES="$LIBRARIES -v $file"
done

verilator --binary --timing -j 2 --output-split-cfuncs 0 \
    -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN \
    --top-module three_pass_tb --Mdir "$BUILD/obj" -o three_pass_tb \
    "$ROOT/tests/unit/three_pass_tb.v" "$ROOT/tb/models/fakeram7_64x256.v" \
    $LIBRARIES > "$BUILD/build.log" 2>&1 \
    || { tail -40 "$BUILD/build.log"; exit 1; }

passed=0
failed=0

# A run passes on its PASS line
run() {
    name=$1
    shift
    "$BUILD/obj/three_pass_tb" "$@" > "$BUILD/$name.log" 2>&1
    result=$(grep -E "^(PASS|FAIL) three_pass_tb" "$BUILD/$name.log")
    echo "$name: ${result:-no result line}"
    case "$result" in
        PASS*) passed=$((passed + 1)) ;;
        *)     failed=$((failed + 1)) ;;
    esac
}

# A fault run passes when the named check fails
fault() {
    name=$1
    message=$2
    shift 2
    "$BUILD/obj/three_pass_tb" "$@" > "$BUILD/$name.log" 2>&1
    if grep -q "^FAIL three_pass_tb" "$BUILD/$name.log" && grep -qE "ERROR.*($message)" "$BUILD/$name.log"; then
        echo "$name: rejected as it must be ($message)"
        passed=$((passed + 1))
    else
        echo "$name: NOT rejected"
        failed=$((failed + 1))
    fi
}

# Functional runs
run roles        +case=roles
run h2           +case=h2
run barrier      +case=barrier
for pass in 1 2 3; do
    run "core_reset_pass$pass" +case=reset +domain=core +pass=$pass
    run "ring_reset_pass$pass" +case=reset +domain=ring +pass=$pass
done

# Each check must reject a broken input
fault roles_fault    "run buffer . written for a pass that owns"          +case=roles +fault=roles
fault ingress_fault  "before pass 2 has been read"                        +case=roles +fault=ingress
fault tags_fault     "root group beyond the groups of its pass"           +case=roles +fault=tags
fault stream_fault   "cancel output differs"                              +case=roles +fault=stream
fault barrier_fault  "read of a block with a write outstanding"           +case=barrier +fault=barrier
fault h2_fault       "engine hung"                                        +case=h2 +fault=h2
fault reset_fault    "root record out of batch and pass order|cancel output" +case=reset +domain=core +pass=2 +fault=reset
fault ring_fault     "root record out of batch and pass order|cancel output" +case=reset +domain=ring +pass=2 +fault=ring

echo "three_pass: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
