#!/bin/bash
# Scan flush of dtf: NETLIST=path (.v or .odb) CHAINS=path (scan_chains.txt) SCAN_FLUSH_SIMULATOR=verilator|icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_flush
results=$root/build/flow/results/asap7/dtf/base
netlist=$(realpath -m "${NETLIST:-$results/6_final.v}")
chains=$(realpath -m "${CHAINS:-$results/scan_chains.txt}")
out=$(realpath -m "${SCAN_FLUSH_DIR:-$root/build/scanflush}")
simulator=${SCAN_FLUSH_SIMULATOR:-verilator}
jobs=${SCAN_FLUSH_JOBS:-4}
build_limit=${SCAN_FLUSH_BUILD_TIMEOUT:-5400}
seed=${SCAN_FLUSH_SEED:-1}

fail() {
    echo "scan_flush: FAIL ($1)"
    exit 1
}

case $simulator in
    verilator) run_limit=${SCAN_FLUSH_RUN_TIMEOUT:-1800} ;;
    icarus) run_limit=${SCAN_FLUSH_RUN_TIMEOUT:-7200} ;;
    *) fail "unknown simulator $simulator" ;;
esac

for file in "$netlist" "$chains"; do
    [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out" || fail "cannot make $out"
start=$(date +%s)

# chain count of the flow settings, for the bench's port width
chain_count=$(python3 "$here/scan_flush.py" count) || fail "no chain count in the flow settings"

# netlist from a database, without the physical-only cells
if [[ $netlist == *.odb ]]; then
    written=$out/$(basename "$netlist" .odb).v
    if ! NETLIST_DB=$netlist NETLIST_OUT=$written \
        timeout 1200 openroad -no_init -exit "$here/write_netlist.tcl" > "$out/write_netlist.log" 2>&1; then
        fail "openroad could not write a netlist from $netlist, see $out/write_netlist.log"
    fi
    netlist=$written
fi
echo "scan_flush: netlist $netlist"
echo "scan_flush: chains $chains"

simulated=$out/simulated.v
cycles=$(python3 "$here/scan_flush.py" expect --chains "$chains" --netlist "$netlist" \
    --out "$out/expect.json" --simulation-netlist "$simulated") ||
    fail "no expectation from $chains and $netlist"

# cell models
# Icarus runs the kit's own four-state flop and clock gate models. Verilator
# cannot read their UDPs and gets two-state ones from this folder.
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
if [ "$simulator" = icarus ]; then
    sequential=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
else
    sequential=$here/scan_cells.v
fi
srams="$root/sim/models/fakeram_256x128.v $root/sim/models/fakeram_256x64.v"
cells=$(PLATFORM_DIR=$platform python3 "$here/scan_flush.py" models --netlist "$netlist" --out "$out" "$sequential") ||
    fail "no cell models for $netlist"

# build
# In Verilator, unknowns are drawn at random at start-up, so a flop left out
# of a chain or an undriven net shows up as mismatches instead of a steady 0.
build_start=$(date +%s)
rm -rf "$out/obj"
mkdir -p "$out/obj"
if [ "$simulator" = icarus ]; then
    timeout "$build_limit" iverilog -g2012 -o "$out/obj/scan_flush.vvp" -s scan_flush_tb \
        -Pscan_flush_tb.CHAINS="$chain_count" "$here/scan_flush_tb.sv" "$simulated" $srams $cells > "$out/build.log" 2>&1
    status=$?
    program=$out/obj/scan_flush.vvp
else
    timeout "$build_limit" verilator --binary --timing -j "$jobs" \
        --top-module scan_flush_tb --Mdir "$out/obj" -o scan_flush_sim -GCHAINS="$chain_count" \
        --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        "$here/scan_flush_tb.sv" "$simulated" $srams $cells > "$out/build.log" 2>&1
    status=$?
    program=$out/obj/scan_flush_sim
fi
build_time=$(( $(date +%s) - build_start ))
if [ $status -eq 124 ]; then
    fail "$simulator build timed out after $build_limit s, see $out/build.log"
elif [ $status -ne 0 ] || [ ! -f "$program" ]; then
    grep -v "sorry: ifnone" "$out/build.log" | grep -iE 'error' | head -20
    fail "$simulator build failed, see $out/build.log"
fi
echo "scan_flush: $simulator build in $build_time s"

# shift
run_start=$(date +%s)
rm -f "$out/trace.txt"
if [ "$simulator" = icarus ]; then
    timeout "$run_limit" vvp -n "$program" +cycles="$cycles" +trace="$out/trace.txt" > "$out/sim.log" 2>&1
else
    timeout "$run_limit" "$program" +cycles="$cycles" +trace="$out/trace.txt" \
        +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/sim.log" 2>&1
fi
status=$?
run_time=$(( $(date +%s) - run_start ))
cat "$out/sim.log"
if [ $status -eq 124 ]; then
    fail "simulation timed out after $run_limit s"
elif [ $status -ne 0 ] || ! grep -q "^scan_flush_tb: $cycles shift cycles done" "$out/sim.log"; then
    fail "simulation did not finish, see $out/sim.log"
fi
echo "scan_flush: $cycles shift cycles in $run_time s, $(( $(date +%s) - start )) s in all"

python3 "$here/scan_flush.py" check --expect "$out/expect.json" --trace "$out/trace.txt" | tee "$out/result.txt"
status=${PIPESTATUS[0]}
verdict=$(tail -1 "$out/result.txt")
if [ "$status" -eq 0 ] && [[ $verdict != "scan_flush: PASS "* ]]; then
    fail "the check ended without a verdict"
elif [ "$status" -ne 0 ] && [[ $verdict != "scan_flush: FAIL "* ]]; then
    fail "the check stopped with status $status"
fi
exit "$status"
