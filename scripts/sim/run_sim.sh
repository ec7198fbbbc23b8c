#!/bin/bash
# ============================================================================
# run_sim.sh
# Builds and runs one netlist simulation in Icarus
# ============================================================================

# Usage: run_sim.sh NAME TESTBENCH WORD [PLUSARGS...]
# SIM_DIR, SIM_TOP_NETLIST, SIM_LANE_NETLIST, SIM_MODELS and SIM_SECONDS come
# from sim.mk. SIM_EXPECT=FAIL turns a run on a faulty netlist into a check
# that the testbench catches the fault: it must run to its end and fail.

set -u

name=$1
bench=$2
word=$3
shift 3
expect=${SIM_EXPECT:-PASS}
top=$(basename "$bench" .v)
out=$SIM_DIR/$name

verdict() {
    echo "$name: $1"
    [ "$1" = "PASS" ]
    exit $?
}

for file in "$SIM_TOP_NETLIST" "$SIM_LANE_NETLIST"; do
    if [ ! -s "$file" ]; then
        echo "$name: no netlist $file"
        verdict FAIL
    fi
done

# Build
iverilog -g2005 -DFUNCTIONAL -I "$SIM_DIR" -o "$out.vvp" -s "$top" \
    "$bench" scripts/sim/pdu_source.v "$SIM_TOP_NETLIST" "$SIM_LANE_NETLIST" $SIM_MODELS \
    > "$out.build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -i "error" "$out.build.log" | head -5
    echo "$name: build failed, see $out.build.log"
    verdict FAIL
fi

# Run
timeout "$SIM_SECONDS" vvp -n "$out.vvp" "$@" > "$out.log" 2>&1
status=$?
grep -v '\$finish called' "$out.log" | tail -n 4
if [ $status -eq 124 ]; then
    echo "$name: stopped after $SIM_SECONDS s"
    verdict FAIL
fi
if [ $status -ne 0 ]; then
    echo "$name: simulator exit $status"
    verdict FAIL
fi
last=$(grep -E "^$word (PASS|FAIL)" "$out.log" | tail -n 1)

if [ "$expect" = "FAIL" ]; then
    if [ "$last" = "$word FAIL" ]; then
        echo "$name: fault caught"
        verdict PASS
    fi
    echo "$name: fault not caught (${last:-no verdict})"
    verdict FAIL
fi
if [ "$last" = "$word PASS" ] && ! grep -q "^$word FAIL" "$out.log"; then
    verdict PASS
fi
verdict FAIL
