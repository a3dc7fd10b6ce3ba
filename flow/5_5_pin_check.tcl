# Inlet-RA check of the close SRAM pins

source flow/setup.tcl

# Count the router's markers at the close pins
# The check reads the pin stage's database in a session of its own, since
# the router's checker reads a database only once a session, and any marker
# fails it. PIN_CHECK_SOURCE names another stage to check.
set check_source [expr {[info exists ::env(PIN_CHECK_SOURCE)] ? $::env(PIN_CHECK_SOURCE) : "5_5_pin_access"}]
read_db $flow_dir/$check_source.odb
source flow/pin_pairs.tcl
set pairs [close_pin_pairs]
if {![llength $pairs]} {
    error "pins: no close SRAM pin pairs found in $check_source"
}
set_thread_count 4
set counts [count_markers $pairs check]
set total [tcl::mathop::+ {*}$counts]
if {$total} {
    error "pins: $total router markers at the close SRAM pins of $check_source"
}
puts "pins: $check_source has no router marker at its [llength $pairs] close SRAM pins"
