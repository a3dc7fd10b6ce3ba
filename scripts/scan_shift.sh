#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN_SHIFT FAIL $*"
    exit 1
}

netlist=${1:-}
if [ -z "$netlist" ]; then
    netlist=build/flow/6_final.v
    [ -f "$netlist" ] || netlist=build/flow/3_place.v
fi
out=${2:-build/scripts/scan_shift}
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out"
rm -f "$out/lengths.txt" "$out/sim.log" "$out/design.v"
echo "scan: netlist $netlist, work in $out"

# Write the netlist of a database
if [[ $netlist == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/design.v" > "$out/write_netlist.tcl"
    openroad -no_init -exit -threads 1 -log "$out/write_netlist.log" "$out/write_netlist.tcl" > /dev/null 2>&1 \
        && [ -s "$out/design.v" ] || fail "could not write a netlist from $netlist"
    netlist=$out/design.v
fi
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Trace the chains in the netlist
# A broken chain is reported and still simulated, so that the simulation
# shows the same fault.
yosys -q -l "$out/trace.log" -p "read_liberty -lib -ignore_miss_dir $cell_lib; read_liberty -lib -ignore_miss_dir $sram_lib; read_verilog $netlist; hierarchy -top inlet_ra; write_json $out/netlist.json" \
    >/dev/null || fail "yosys could not read $netlist"
python3 scripts/trace_chains.py "$out/netlist.json" "$out/lengths.txt" | tee "$out/trace.txt"
trace_status=${PIPESTATUS[0]}
[ -s "$out/lengths.txt" ] || fail "no chain trace"
plusargs=()
while read -r chain length inverted; do
    plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < "$out/lengths.txt"

# Build the simulation
scripts/gate_models.sh "$netlist" "$out/models" || fail "cell models incomplete"
echo "scan: building with Verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
    --top-module scan_shift_tb --Mdir "$out/obj" -o sim \
    "$out/models/cells.v" "$out/models/empty_cells.v" "$out/models/sram.v" tests/scan/sky130_fd_sc_hd__sdlclkp.v \
    "$netlist" tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1 \
    || { grep -m 10 %Error "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }

# Shift the pattern through every chain
echo "scan: shifting"
timeout 600 "$out/obj/sim" "${plusargs[@]}" > "$out/sim.log" 2>&1
sim_status=$?
grep "^scan:\|^SCAN SIM" "$out/sim.log"
[ $sim_status -eq 0 ] || fail "simulation ended with status $sim_status"

# Judge from the trace and the simulation
grep -q "^SCAN SIM PASS" "$out/sim.log" || fail "$(grep -c 'FAIL$' "$out/sim.log") of 8 chains shift wrong data, see $out/sim.log"
[ $trace_status -eq 0 ] || fail "chain trace found faults, see above"
lengths=$(awk '{printf "%s%s", sep, $2; sep=" "}' "$out/lengths.txt")
echo "SCAN_SHIFT PASS 8 chains of $lengths flops shift $(sed -n 's/^scan: \([0-9]*\) shifts.*/\1/p' "$out/sim.log") bits each"
