#!/bin/bash
# Idle power check
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "IDLE_POWER FAIL $*"
    exit 1
}

odb=build/flow/6_final.odb
[ -f "$odb" ] || odb=build/flow/3_place.odb
netlist=""
spef=""
limit=15
out=build/scripts/idle_power
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "option $1 needs a value"
    case $1 in
        --netlist) netlist=$2 ;;
        --odb) odb=$2 ;;
        --spef) spef=$2 ;;
        --limit) limit=$2 ;;
        --out) out=$2 ;;
        *) fail "unknown option $1" ;;
    esac
    shift 2
done
for file in "$odb" $netlist $spef tb/inlet_ra_tb.sv model/inlet_ra_model.sv constraints/inlet_ra.func.sdc; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out"/{power.txt,busy.vcd,idle.vcd,workload.log,busy.log,idle.log,openroad.log,design.v}

# Take copies, because the flow may rewrite its results during the run
cp "$odb" "$out/design.odb"
if [ -n "$spef" ]; then
    cp "$spef" "$out/design.spef"
    spef=$out/design.spef
fi

# Write the netlist from the database unless one is given
if [ -z "$netlist" ]; then
    netlist=$out/design.v
    printf 'read_db %s\nwrite_verilog %s\n' "$out/design.odb" "$netlist" > "$out/write_netlist.tcl"
    openroad -no_init -exit -threads 1 -log "$out/write_netlist.log" "$out/write_netlist.tcl" > /dev/null 2>&1 \
        && [ -s "$netlist" ] || fail "could not write a netlist from $odb"
fi
echo "power: database $odb, netlist $netlist, limit $limit%, work in $out"

# Rename the netlist module for the shim that the testbench instantiates
sed -E 's/^module inlet_ra ?\(/module inlet_ra_netlist (/' "$netlist" > "$out/bench_netlist.v"
[ "$(grep -c '^module inlet_ra_netlist (' "$out/bench_netlist.v")" -eq 1 ] || fail "no module inlet_ra in $netlist"

# Build the testbench on the netlist
# Instance names that begin with an underscore are dumped as well, because
# most cells of the netlist carry such names.
scripts/gate_models.sh "$netlist" "$out/models" || fail "cell models incomplete"
echo "power: building with Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    --trace-vcd --trace-underscore --top-module power_window_tb --Mdir "$out/obj" -o sim tests/power/power_trace.vlt \
    "$out/models/cells.v" "$out/models/empty_cells.v" "$out/models/sram.v" tests/scan/sky130_fd_sc_hd__sdlclkp.v \
    "$out/bench_netlist.v" tests/power/inlet_ra_netlist_shim.sv model/inlet_ra_model.sv tb/inlet_ra_tb.sv \
    tests/power/power_window_tb.sv > "$out/build.log" 2>&1 \
    || { grep -m 10 %Error "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }

# Run the workload once for its verdict and windows
# Every register starts at one. From all zeros, the reset synchronizers
# never change, so in two-state simulation the registers that reset to one
# see no edge on their preset and stay at zero.
run=("$out/obj/sim" +test=workload +period_ns=12.5 +verilator+rand+reset+1)
echo "power: workload run"
timeout 1200 "${run[@]}" > "$out/workload.log" 2>&1
grep "FIGURE\|BENCH" "$out/workload.log"
grep -q "^BENCH PASS" "$out/workload.log" \
    || fail "the workload fails on the netlist: $(grep -m 1 'MISMATCH\|BENCH FAIL' "$out/workload.log")"
figure() {
    sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$out/workload.log"
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$busy_start" "$busy_end" "$idle_start" "$idle_end"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "the workload printed no activity windows"
done
echo "power: busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"

# Dump each window in a run of its own
# The simulation is deterministic, so the windows fall where the first run
# printed them. Each run checks that again.
for window in busy idle; do
    start=${window}_start
    end=${window}_end
    timeout 1200 "${run[@]}" +dump_from_ns=${!start} +dump_to_ns=${!end} +dump_file="$out/$window.vcd" \
        > "$out/$window.log" 2>&1 &
    eval "${window}_job=$!"
done
wait "$busy_job" || fail "busy window run ended with an error, see $out/busy.log"
wait "$idle_job" || fail "idle window run ended with an error, see $out/idle.log"
for window in busy idle; do
    grep -q "^WINDOW DONE" "$out/$window.log" || fail "$window window run did not reach its end"
    start=${window}_start
    grep -q "^FIGURE ${window}_start_ns ${!start}$" "$out/$window.log" \
        || fail "$window window moved between runs"
    if grep -q "MISMATCH\|BENCH FAIL" "$out/$window.log"; then
        fail "$window window run disagrees with the model"
    fi
    echo "power: $window activity $(du -h "$out/$window.vcd" | cut -f1)"
done

# Compute power per window
echo "power: OpenROAD power analysis"
POWER_ODB=$out/design.odb POWER_SPEF=$spef POWER_SCOPE=power_window_tb/bench/dut/netlist \
POWER_BUSY_VCD=$out/busy.vcd POWER_IDLE_VCD=$out/idle.vcd POWER_REPORT=$out/power.txt \
    timeout 1800 openroad -no_init -exit -threads 4 -log "$out/openroad.log" scripts/idle_power.tcl > /dev/null 2>&1
grep "^power:\|Annotated\|^vcd\|^unannotated" "$out/openroad.log"
[ -s "$out/power.txt" ] && grep -q "^idle " "$out/power.txt" || fail "power analysis failed, see $out/openroad.log"

# Require activity on 95% of the pins, as the power check of sign-off does
coverage=$(awk '/^vcd / { annotated += $2 } /^unannotated / { missing += $2 }
    END { if (annotated + missing > 0) printf "%.1f", 100 * annotated / (annotated + missing) }' "$out/openroad.log")
[ -n "$coverage" ] || fail "no activity annotation reported"
awk -v coverage="$coverage" 'BEGIN { exit !(coverage >= 95) }' || fail "activity on only $coverage% of the pins"
echo "power: activity on $coverage% of the pins"

# Judge the idle share
read -r _ busy_mw busy_clock_mw _ < <(grep "^busy " "$out/power.txt")
read -r _ idle_mw idle_clock_mw _ < <(grep "^idle " "$out/power.txt")
parasitics=$(sed -n 's/^parasitics //p' "$out/power.txt")
verdict=$(awk -v busy="$busy_mw" -v idle="$idle_mw" -v limit="$limit" 'BEGIN {
    if (busy <= 0) { print "FAIL no busy power"; exit }
    ratio = 100 * idle / busy
    printf "%s idle %.3f mW of busy %.3f mW standard-cell power = %.1f%% (limit %s%%)", \
        ratio <= limit ? "PASS" : "FAIL", idle, busy, ratio, limit }')
echo "power: parasitics from $parasitics"
echo "IDLE_POWER $verdict"
[[ $verdict == PASS* ]]
