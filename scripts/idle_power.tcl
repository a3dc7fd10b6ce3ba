# Standard-cell power of the busy and idle windows

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power: $name is not set"
        exit 1
    }
    return $::env($name)
}

set odb [setting POWER_ODB]
set scope [setting POWER_SCOPE]
set report [setting POWER_REPORT]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
foreach file [list $odb $cell_lib $sram_lib constraints/inlet_ra.func.sdc] {
    if {![file exists $file]} {
        puts "power: missing $file"
        exit 1
    }
}

# Load the design at the typical corner
read_db $odb
read_liberty $cell_lib
read_liberty $sram_lib
read_sdc constraints/inlet_ra.func.sdc

# Read parasitics
# Clocks are propagated wherever clock buffers exist, so that the slews at
# the registers come from the buffered nets.
if {[llength [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__clkbuf*"]] > 0} {
    set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
    if {![file exists $spef]} {
        puts "power: missing $spef"
        exit 1
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "power: $odb, parasitics from $parasitics"

# Power of one window from its activity dump
# Standard-cell power is the total without the macros and pads.
set channel [open $report w]
puts $channel "parasitics $parasitics"
foreach window {busy idle} {
    set dump [setting POWER_[string toupper $window]_VCD]
    if {![file exists $dump]} {
        puts "power: missing $dump"
        exit 1
    }
    puts "power: reading $window activity from $dump"
    read_vcd -scope $scope $dump
    report_activity_annotation
    report_power
    set json_file [file rootname $report]_$window.json
    report_power -format json -digits 6 > $json_file
    set json_channel [open $json_file]
    set text [read $json_channel]
    close $json_channel
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.e+\]+)" $text -> value]} {
            puts "power: no $group total in $json_file"
            exit 1
        }
        dict set groups $group $value
    }
    set cells_mw [expr {1000.0 * ([dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad])}]
    set macros_mw [expr {1000.0 * [dict get $groups Macro]}]
    set clock_mw [expr {1000.0 * [dict get $groups Clock]}]
    puts [format "power: %s window, standard cells %.4f mW (clock network %.4f mW), macros %.4f mW" \
        $window $cells_mw $clock_mw $macros_mw]
    puts $channel [format "%s %.6f %.6f %.6f" $window $cells_mw $clock_mw $macros_mw]
}
close $channel
