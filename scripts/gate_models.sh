#!/bin/bash
# Gate-level simulation models
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
out=$2
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref
cell_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_model=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
clock_gate_model=tests/scan/sky130_fd_sc_hd__sdlclkp.v
for file in "$netlist" "$cell_lib" "$sram_model" "$clock_gate_model"; do
    test -f "$file" || { echo "models: missing $file"; exit 1; }
done

# Write cell models from the kit Liberty
echo "models: cells from $(basename "$cell_lib")"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $cell_lib; write_verilog -noattr $out/liberty_cells.v"

# Keep the cells' internal nodes out of activity dumps
# Only the pins of a cell match the timing graph, and the internal nodes
# would triple the size of a dump.
awk '/^module / { delete ports; hidden = 0 }
     /^ *(input|output) / { name = $2; sub(/;/, "", name); ports[name] = 1 }
     /^ *(wire|reg) [^ ]+;/ { name = $2; sub(/;/, "", name)
         if (!(name in ports) && !hidden) { print "/*verilator tracing_off*/"; hidden = 1 } }
     /^endmodule/ && hidden { print "/*verilator tracing_on*/" }
     { print }' "$out/liberty_cells.v" > "$out/cells.v"

# Quieten the SRAM model, which prints every access unless VERBOSE is 0
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_model" > "$out/sram.v"
grep -q "parameter VERBOSE = 0" "$out/sram.v" || { echo "models: SRAM model has no VERBOSE parameter"; exit 1; }

# Give every cell of the netlist a model
# Tap, fill and decap cells have no pins, so they get empty modules.
missing=0
: > "$out/empty_cells.v"
for cell in $(grep -oE '^ *sky130_[a-z0-9_]+' "$netlist" | sort -u); do
    if grep -qE "^module $cell *\(" "$out/cells.v" "$clock_gate_model" "$out/sram.v"; then
        continue
    fi
    if grep -qE "^ *$cell +[^ ]+ +\( *\);" "$netlist"; then
        echo "module $cell; endmodule" >> "$out/empty_cells.v"
        continue
    fi
    echo "models: no model for $cell"
    missing=$((missing + 1))
done
if [ "$missing" -gt 0 ]; then
    exit 1
fi
echo "models: $(grep -c '^module' "$out/cells.v") Liberty cells, $(grep -c '^module' "$out/empty_cells.v") cells without pins"
