# Inlet-RA synthesis

package require json
source flow/macros.tcl

set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set out_dir build/flow
file mkdir $out_dir

# Setup timing binds at the slow corner, so cells are mapped with its delays.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {*probe_p_8 *lpflow_* *edfxtp_* *edfxbp_* *dfbb?_* *sdf* *sedf*}

# Read cells and SRAM as black boxes
yosys read_liberty -lib -ignore_miss_dir -setattr blackbox $cell_lib
yosys read_liberty -lib -ignore_miss_dir -setattr blackbox $sram_lib

# Read RTL
set parameters {}
if {[info exists ::env(MATRIX_SIZE)]} {
    lappend parameters -G MATRIX_SIZE=$::env(MATRIX_SIZE)
}
yosys read_slang --keep-hierarchy --top $top {*}$parameters {*}[dict get $design files]
yosys hierarchy -check -top $top

# Coarse synthesis, hierarchy kept
yosys synth -top $top -noabc -run :fine
yosys opt -full
yosys memory_map
yosys opt -full
yosys techmap
yosys opt -fast

# Gate clocks of registers with a shared enable
# Groups below eight registers keep a mux. Each gate brings a clock net and a
# subtree, and with groups of four the clock tree took global routing from
# 1,749 to 8,022 overflow. Groups of eight halved that and still met the idle
# power limit, which groups of 16 did not.
yosys clockgate -pos sky130_fd_sc_hd__sdlclkp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# Keep register names for equivalence
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map registers and logic
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $cell_lib {*}$dont_use_args
yosys opt -fast

set abc_constr $out_dir/abc.constr
set channel [open $abc_constr w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 0.005"
close $channel
set period_ps 12500

# Map for delay
# The default script maps with &nf, which weighs area. The delay mapper 'map'
# is given a 3.5 ns target rather than the period: with the period, and with
# dc2, ABC rebuilt the search engine's lowest-one searches as ripple chains
# that its own estimate called fast and that came out about twice as slow
# after placement. topo keeps ABC from failing on nodes without fanout. ABC
# still buffers, so that it sizes drivers against buffered loads, but the
# floorplan removes those buffers and placement repair buffers the nets.
set map_target_ps 3500
set abc_script $out_dir/abc.script
set channel [open $abc_script w]
puts $channel "strash; balance; dch -f; map -D $map_target_ps; topo; buffer -N 12; upsize -D $map_target_ps; dnsize -D $map_target_ps; stime -p"
close $channel
yosys abc -D $period_ps -liberty $cell_lib -constr $abc_constr -script $abc_script {*}$dont_use_args
yosys opt_clean

# Tie constants and report per unit
yosys hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys setundef -zero
yosys tee -q -o $out_dir/synth_stat.txt stat -liberty $cell_lib -top $top -hierarchy

# Flatten without merging equal registers of different units
yosys flatten
yosys opt_clean -purge

# Drive the test enable of every synthesized clock gate from scan_en
# A gate with SCE tied low would stop the scan clock in shift mode.
yosys tee -q -o $out_dir/clock_gates.txt select -list t:sky130_fd_sc_hd__sdlclkp_*
set channel [open $out_dir/clock_gates.txt]
set gates [split [string trim [read $channel]] "\n"]
close $channel
set fine_gates 0
yosys cd $top
foreach gate $gates {
    set name [lindex [split $gate /] end]
    if {[string match {*$auto$clockgate*} $name]} {
        yosys connect -nomap -port $name SCE scan_en
        incr fine_gates
    }
}
yosys cd ..
puts "synth: $fine_gates synthesized clock gates, SCE on scan_en"

# Write the netlist
yosys opt_clean -purge
yosys check
yosys tee -q -o $out_dir/synth_flat_stat.txt stat -liberty $cell_lib
yosys write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
