# Timing model of one corner (VIEWS_CORNER), with the clock figures of that corner beside it. One
# session a corner, because with several loaded the fast model takes the slow clock-to-output.
source [file join [file dirname [info script]] views_load.tcl]

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
views_load [list $corner]

# CONSTRAINTS
# The functional SDC of the views, which has no driving cell, because write_timing_model counts
# the clock port's driver into every arc. scan_en is freed so that the scan arcs are in the model;
# the top holds it by case analysis in each mode.
read_sdc $::env(VIEWS_SDC)
unset_case_analysis [get_ports scan_en]
set_clock_latency -source 0 [all_clocks]

# CLOCK FIGURES
# Insertion at every register clock pin, rising edge, and the lead of each SRAM clock pin over
# the mean register of its clock.
set lines [list "corner $corner"]
foreach clock {core_clk cfg_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend times $arrival
        }
    }
    if {![llength $times]} {
        error "views_liberty: no register reached by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $mean
    lappend lines [format "clock %s registers %d mean %.1f min %.1f max %.1f" $clock [llength $times] \
        $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $inst -filter "direction == input && name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    lappend lines [format "sram %s clock %.1f lead %.1f" [get_full_name $inst] $arrival \
        [expr {[dict get $means core_clk] - $arrival}]]
}
set channel [open [file rootname $out].clocks w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# MODEL
write_timing_model -library_name albion_hsu_$corner -cell_name albion_hsu $out.raw

# The note goes in as a Liberty comment after the library line.
set channel [open $out.raw]
set model [read $channel]
close $channel
set note "/* Timing model of albion_hsu at $corner, written by flow/views_liberty.tcl from the final\
database and its extracted parasitics. The ten SRAM macros have a typical view only, so every\
arc through them rests on that view at all corners and is an estimate. */"
if {![regsub {(library\s*\([^)]*\)\s*\{)} $model "\\1\n$note" model]} {
    error "views_liberty: no library group in $out.raw"
}
set channel [open $out w]
puts -nonewline $channel $model
close $channel
file delete $out.raw
puts "views_liberty: $out"
