#!/bin/bash
# Four-state reset check in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
kit_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Declare the SRAM array ahead of its first use
# Icarus rejects the kit model, which reads mem before declaring it, so a
# run-time copy moves the declaration up and silences its access messages.
sram=$out/sram_model.v
awk '/^reg \[DATA_WIDTH-1:0\] *mem/ {next} {print} /^ *reg +csb0_reg;/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' \
    "$kit_sram" | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$sram"
grep -q "mem \[0:RAM_DEPTH-1\]" "$sram" || { echo "XCHECK FAIL: SRAM model copy has no array"; exit 1; }

# Give the RTL and the SRAM model, which set no time unit, the bench's unit
echo '`timescale 1ns/1ps' > "$out/timescale.v"

# Compile the RTL with the kit's cell and SRAM models
echo "xcheck: compiling"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/sim" -s inlet_ra_xcheck_tb \
    "$out/timescale.v" tests/xcheck/inlet_ra_xcheck_tb.sv $files \
    $cells/primitives.v $cells/sky130_fd_sc_hd.v $sram 2>&1 | grep -v "warning" | tee "$out/compile.log"
test -x "$out/sim" || { echo "XCHECK FAIL: no simulation built"; exit 1; }

# Run and judge by the closing line
echo "xcheck: running"
vvp -n "$out/sim" | grep -v -e "Reading " -e "Writing " | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
