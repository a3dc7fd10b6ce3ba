# SRAM views

set sram_release $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_words 512
set sram_width 32

# Find the macro by word count and width
set sram_name ""
foreach lib_path [lsort [glob -directory $sram_release/lib *.lib]] {
    set channel [open $lib_path]
    set text [read $channel]
    close $channel
    if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell_name]} {
        continue
    }
    if {![regexp {address_width\s*:\s*(\d+)} $text -> address_width]} {
        continue
    }
    regexp {word_width\s*:\s*(\d+)} $text -> word_width
    if {(1 << $address_width) != $sram_words || $word_width != $sram_width} {
        continue
    }
    if {$sram_name ne "" && $sram_name ne $cell_name} {
        error "two macros of $sram_words x $sram_width in $sram_release: $sram_name, $cell_name"
    }
    set sram_name $cell_name
    set sram_lib_source $lib_path
}
if {$sram_name eq ""} {
    error "no macro of $sram_words x $sram_width words in $sram_release"
}
set sram_lef_source $sram_release/lef/$sram_name.lef
set sram_gds $sram_release/gds/$sram_name.gds
foreach view [list $sram_lef_source $sram_gds] {
    if {![file exists $view]} {
        error "missing view $view"
    }
}

# Write the run-time copies
# Each session writes through a file of its own, because runs side by side
# share these views.
set sram_dir build/flow/macros
file mkdir $sram_dir
set sram_lef $sram_dir/$sram_name.lef
set sram_lib $sram_dir/$sram_name.lib

# The release LEF has no antenna data, so each input pin gets a gate area
# for the router's antenna repair to work from.
set channel [open $sram_lef_source]
set text [read $channel]
close $channel
set input_pins [regsub -all {(\n\s*)DIRECTION INPUT ;} $text "\\1DIRECTION INPUT ;\\1ANTENNAGATEAREA 0.06 ;" text]
set channel [open $sram_lef.[pid] w]
puts -nonewline $channel $text
close $channel
file rename -force $sram_lef.[pid] $sram_lef

# Drop the 0.04 ns slew limit of the address and mask buses, which no cell
# meets. The SDC sets the limit that timing repair works to instead.
set channel [open $sram_lib_source]
set text [read $channel]
close $channel
set limits [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
if {$limits != 3} {
    error "expected 3 slew limits of 0.04 ns in $sram_lib_source, found $limits"
}
set channel [open $sram_lib.[pid] w]
puts -nonewline $channel $text
close $channel
file rename -force $sram_lib.[pid] $sram_lib

puts "macros: $sram_name, $input_pins input pins, views in $sram_dir"
