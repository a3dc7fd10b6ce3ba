# Reset assertion windows of the register crossings
#
# Each crossing's hold register loads when its start term is high: the
# sending side's request low, its synchronized acknowledge low and, for
# CONFIG, the configuration marked dirty. A reset of the sending side
# asserts at once through its reset synchronizer, and clears the request
# while it sets the acknowledge synchronizer (and CONFIG's dirty mark). If
# the request's fall reaches the start term before the acknowledge's rise,
# the term can pulse high for the difference, and a clock edge of the
# sending side inside that pulse loads the hold register while the
# receiving side can still see the request, from sources that the same
# reset is clearing. The register's data pins also change while the reset
# spreads through its sources, which matters at the edge that starts a
# send, because the request that this edge raises is then cleared again.
#
# This script measures both windows on one database at one corner, with
# the reset's fall taken as time 0 at the port:
#   start pulse  latest arrival at the hold register's data pins through
#                the acknowledge synchronizer's rise, less the earliest
#                through the request's fall or the dirty mark's rise; a
#                clock edge of the register within the pulse (widened by
#                its setup and hold) can load a mixed word
#   data spread  earliest and latest arrival at the data pins through any
#                path, and the request flop's reset arrival
# It reports figures and passes when it has measured every one; it sets no
# limit, since the block has no remedy for either window yet.
#
# REGISTERS_ODB, REGISTERS_SPEF and REGISTERS_CORNER choose the database,
# the parasitics (a placement estimate without one) and the corner.

set sta_preset_clear_arcs_enabled 1

proc finish {verdict text} {
    puts "RESET_WINDOW $verdict $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb [setting REGISTERS_ODB build/flow/6_final.odb]
set spef [setting REGISTERS_SPEF ""]
set corner [setting REGISTERS_CORNER ss_100C_1v60]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
foreach file [list $odb $cell_lib $sram_lib constraints/inlet_ra.func.sdc] {
    if {![file exists $file]} {
        finish FAIL "missing $file"
    }
}
read_db $odb
read_liberty $cell_lib
read_liberty $sram_lib
if {$spef ne ""} {
    if {![file exists $spef]} {
        finish FAIL "missing $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
source constraints/inlet_ra.func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_apb_n}]
puts "reset_window: $odb at $corner, parasitics $parasitics"

# Arrival in ns of the reset's fall at the given pins, through one pin and
# transition; min or max over all paths
proc arrival {delay port through transition to} {
    set args [list -path_delay $delay -fall_from [get_ports $port] -to [get_pins $to] -unconstrained \
        -group_path_count 1]
    if {$through ne ""} {
        lappend args -${transition}_through [get_pins $through]
    }
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != 1} {
        finish FAIL "no $delay path from $port through $through ($transition) to $to"
    }
    return [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
}

# Setup and hold of the hold register's flop at this corner
proc register_margins {pins} {
    set ends [find_timing_paths -path_delay max -to [get_pins $pins] -group_path_count 1]
    set setup [expr {[[lindex $ends 0] margin] * 1e9}]
    set ends [find_timing_paths -path_delay min -to [get_pins $pins] -group_path_count 1]
    set hold [expr {[[lindex $ends 0] margin] * 1e9}]
    return [list $setup $hold]
}

# The pins through which the start term loads the hold register: the clock
# gate's enable where synthesis gave the register a gate, else its data
# pins. The clock net is followed back through buffers to the gate.
proc load_pins {data} {
    set inst [[lindex [get_pins $data] 0] instance]
    set iterm [[sta::sta_to_db_inst $inst] findITerm CLK]
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return $data
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return $data
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *lclkp* $master]} {
            return "[$cell getName]/GATE"
        }
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} {
            return $data
        }
    }
    return $data
}

foreach {name port clock data opens close request} {
    config rst_apb_n clk_apb {u_apb_regs.config_send[*]_reg/D}
        {u_apb_regs.config_req_reg/Q fall u_apb_regs.config_dirty_reg/Q rise}
        u_apb_regs.u_ack_sync.q_reg/Q u_apb_regs.config_req_reg/RESET_B
    status rst_core_n clk_core {u_apb_regs.status_snap[*]_reg/D}
        {u_apb_regs.status_req_reg/Q fall}
        u_apb_regs.u_sack_sync.q_reg/Q u_apb_regs.status_req_reg/RESET_B
} {
    foreach pin [list $close $request {*}[dict keys $opens]] {
        if {[llength [get_pins -quiet $pin]] != 1} {
            finish FAIL "no pin $pin"
        }
    }
    set_input_delay 0 -clock $clock [get_ports $port]
    set load [load_pins $data]
    puts "reset_window: $name hold register loads through $load"
    set open_min inf
    foreach {pin transition} $opens {
        set open_min [expr {min($open_min, [arrival min $port $pin $transition $load])}]
    }
    set close_max [arrival max $port $close rise $load]
    set close_min [arrival min $port $close rise $load]
    set data_min [arrival min $port "" "" $data]
    set data_max [arrival max $port "" "" $data]
    set request_max [arrival max $port "" "" $request]
    lassign [register_margins $load] setup hold
    set pulse [expr {max(0.0, $close_max - $open_min)}]
    set window [expr {$pulse > 0 ? $pulse + $setup + $hold : 0.0}]
    puts [format "reset_window: %s (%s): start term opened from %.3f ns, closed from %.3f to %.3f ns;\
        pulse up to %.3f ns, %.3f ns with the register's setup %.3f and hold %.3f" \
        $name $port $open_min $close_min $close_max $pulse $window $setup $hold]
    puts [format "reset_window: %s (%s): data pins change from %.3f to %.3f ns, request flop reset by %.3f ns" \
        $name $port $data_min $data_max $request_max]
}
finish PASS "measured both crossings at $corner"
