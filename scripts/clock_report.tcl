# Clock insertion and skew report

proc finish {verdict text} {
    puts "CLOCK_REPORT $verdict $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the database
set odb [setting CLOCK_ODB ""]
if {$odb eq ""} {
    set odb build/flow/6_final.odb
    if {![file exists $odb]} {
        set odb build/flow/4_cts.odb
    }
}
if {![file exists $odb]} {
    finish FAIL "no database $odb"
}
set spef [setting CLOCK_SPEF ""]
set corner [setting CLOCK_CORNER ss_100C_1v60]
set lead_limit [setting CLOCK_LEAD_LIMIT 0.3]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
foreach file [list $cell_lib $sram_lib constraints/inlet_ra.func.sdc] {
    if {![file exists $file]} {
        finish FAIL "missing $file"
    }
}

# Load the design at one corner
# The SRAM has only a typical view, which stands in at every corner.
puts "clock: $odb at $corner"
read_db $odb
read_liberty $cell_lib
read_liberty $sram_lib
read_sdc constraints/inlet_ra.func.sdc
set_propagated_clock [all_clocks]

# Read parasitics
if {$spef ne ""} {
    if {![file exists $spef]} {
        finish FAIL "no parasitics file $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock: parasitics from $parasitics"

# Late clock arrival at a pin, in ns
proc insertion {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        return ""
    }
    return $arrival
}

# Clock pins of the registers among some cells
proc register_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {[string match *sdlclkp* $master] || ![regexp {__(s?df|s?edf|dl)} $master]} {
            continue
        }
        lappend pins [get_pins [get_full_name $cell]/CLK]
    }
    return $pins
}

# Minimum, maximum and mean insertion of some pins
proc spread {pins} {
    set values {}
    foreach pin $pins {
        set value [insertion $pin]
        if {$value eq ""} {
            puts "clock: no clock arrival at [get_full_name $pin]"
            incr ::unclocked
            continue
        }
        lappend values $value
    }
    if {![llength $values]} {
        return {}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {$sum / [llength $values]}]]
}

proc report_group {name pins} {
    set figures [spread $pins]
    if {![llength $figures]} {
        puts "clock: $name has no clocked registers"
        incr ::empty_groups
        return
    }
    lassign $figures count low high mean
    puts [format "clock: %-34s %5d %7.3f %7.3f %7.3f %7.3f" $name $count $low $high $mean \
        [expr {$high - $low}]]
}

set unclocked 0
set empty_groups 0
puts [format "clock: %-34s %5s %7s %7s %7s %7s" group regs min max mean skew]

# Every register of each clock
foreach clock {clk_core clk_apb} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        lappend pins $pin
    }
    report_group "$clock all registers" [register_clock_pins [get_cells -of_objects $pins]]
}

# Registers behind each port group
# Input ports count the registers that capture them, output ports the
# registers that launch them.
set port_groups {
    "fault intake (flt_*)"   {flt_valid flt_data[*]} {flt_ready}
    "repair output (rep_*)"  {rep_ready}             {rep_valid rep_data[*]}
    "APB (apb_*)"            {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
}
foreach {name inputs outputs} $port_groups {
    set capture [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat]
    set launch [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]
    report_group "$name capture" [register_clock_pins $capture]
    report_group "$name launch" [register_clock_pins $launch]
}

# SRAM clock pins against the registers that capture their read data
# A lead is the SRAM pin arriving earlier than the latest capture register.
set worst_lead -1e9
set worst_macro ""
set macros [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $macros] != 8} {
    finish FAIL "found [llength $macros] SRAM macros, expected 8"
}
foreach macro $macros {
    set name [get_full_name $macro]
    set capture [register_clock_pins [get_fanout -from [get_pins $name/dout1*] -endpoints_only -only_cells -flat]]
    set figures [spread $capture]
    if {![llength $figures]} {
        puts "clock: $name read data reaches no register"
        incr empty_groups
        continue
    }
    lassign $figures count low high mean
    foreach clock_pin {clk0 clk1} {
        set value [insertion [get_pins $name/$clock_pin]]
        if {$value eq ""} {
            puts "clock: no clock arrival at $name/$clock_pin"
            incr unclocked
            continue
        }
        set lead [expr {$high - $value}]
        if {$lead > $worst_lead} {
            set worst_lead $lead
            set worst_macro $name/$clock_pin
        }
        puts [format "clock: %-40s %7.3f, %4d capture registers %7.3f to %7.3f (mean %.3f), lead %6.3f %s" \
            $name/$clock_pin $value $count $low $high $mean $lead [expr {$lead > $lead_limit ? "FAIL" : "ok"}]]
    }
}

# Judge
set summary [format "worst SRAM lead %.3f ns at %s (limit %.2f), %s, parasitics %s" \
    $worst_lead $worst_macro $lead_limit $corner $parasitics]
if {$unclocked > 0 || $empty_groups > 0} {
    finish FAIL "$unclocked pins without a clock arrival, $empty_groups empty groups, $summary"
}
if {$worst_lead > $lead_limit} {
    finish FAIL $summary
}
finish PASS $summary
