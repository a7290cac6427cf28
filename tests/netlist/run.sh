#!/bin/sh
# ==========================================================================
# run.sh : one check on the netlist in the simulator
# ==========================================================================
# Usage: run.sh TEST, from the repository root, with TEST one of known,
# power_off, bist and scan. The environment gives NETLIST_SIM (simulator
# command with its options and the top), NETLIST_DIR (folder with the
# netlist and its hooks) and, for scan, SCAN_REPORT (the flow's chain
# report). Prints the PASS and FAIL lines and exits 1 on any failure or on
# anything that could not be checked.

test_name=$1
log=$NETLIST_DIR/$test_name.log
start=$(date +%s)

for file in "$NETLIST_DIR/eri_engine_sim.v" "$NETLIST_DIR/eri_outputs.svh" "$NETLIST_DIR/aon_flops.svh"; do
    if [ ! -s "$file" ]; then
        echo "FAIL  $test_name/inputs  $file is missing"
        exit 1
    fi
done

plan=""
if [ "$test_name" = scan ]; then
    python3 tests/netlist/scan_plan.py "$SCAN_REPORT" "$NETLIST_DIR/scan_plan.hex" || exit 1
    plan=+scan_plan=$NETLIST_DIR/scan_plan.hex
fi

$NETLIST_SIM -f tests/netlist/netlist.f "$NETLIST_DIR/eri_engine_sim.v" +incdir+"$NETLIST_DIR" \
    +test="$test_name" $plan > "$log" 2>&1
status=$?

grep -E "^(PASS|FAIL) " "$log"
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ] || grep -q "^FAIL " "$log" || ! grep -q "^NETLIST PASS $test_name" "$log"; then
    echo "FAIL  $test_name  simulator exit $status, ${seconds} s, log $log"
    exit 1
fi
echo "PASS  $test_name  ${seconds} s"
