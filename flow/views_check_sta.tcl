# Reads the netlist, one corner's SPEF, one mode's SDC and every timing model back into OpenSTA.
# A name that matches nothing shows as "not found" in the log, which views.mk rejects.
# Run by sta with VIEWS_DIR, VIEWS_LIBRARIES, VIEWS_CORNER and VIEWS_MODE set.
source [file join [file dirname [info script]] views_load.tcl]

set folder $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set failures 0
proc fail {message} {
    incr ::failures
    puts "VIEWS-CHECK FAIL: sta $::mode: $message"
}

foreach file [views_libraries $corner] {
    read_liberty $file
}
read_verilog $folder/albion_hsu.v
link_design albion_hsu
# Bits only: a bus's own name is left out wherever its members are listed
proc bits_only {names} {
    set buses {}
    dict for {name direction} $names {
        if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict set buses $bus 1 }
    }
    return [dict filter $names script {name direction} {expr {![dict exists $buses $name]}}]
}

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set ports [bits_only $ports]

# PARASITICS
read_spef $folder/albion_hsu_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report
# Drivers of nothing (unread inputs, the tree's load cells, unused SRAM outputs) have no
# parasitics, so only a listed driver with a load counts.
set section [lindex [regexp -inline {unannotated drivers\.\n((?: \S+\n)*)} $report] 1]
set loaded 0
foreach name $section {
    set object [get_pins -quiet $name]
    if {[llength $object]} {
        set net [get_nets -quiet -of_objects $object]
    } else {
        set object [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    if {$net eq "NULL"} { set net {} }
    if {![llength $object] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        incr loaded
        if {$loaded <= 10} { fail "$name drives a load without parasitics in albion_hsu_$corner.spef" }
    }
}
if {![regexp {Found \d+ unannotated drivers} $report]} {
    fail "no annotation report for albion_hsu_$corner.spef"
}
puts "drivers without parasitics: [llength $section], of them with a load: $loaded"

# CONSTRAINTS
read_sdc $folder/albion_hsu_$mode.sdc
foreach clock {core_clk cfg_clk} {
    if {![llength [get_clocks -quiet $clock]]} { fail "no clock $clock" }
}
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts [format "slack at %s in %s: setup %.1f ps, hold %.1f ps" $corner $mode [worst_slack -max] [worst_slack -min]]

# TIMING MODELS
# Every model has one cell whose pins are the netlist's ports, with the same directions, and
# the supply pins.
foreach model_corner {SS TT FF} {
    read_liberty $folder/albion_hsu_$model_corner.lib
    set cell [get_lib_cells -quiet albion_hsu_$model_corner/albion_hsu]
    if {![llength $cell]} {
        fail "no cell albion_hsu in albion_hsu_$model_corner.lib"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins albion_hsu_$model_corner/albion_hsu/*] {
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    set pins [bits_only $pins]
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            fail "port $name missing from albion_hsu_$model_corner.lib"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "port $name is [dict get $pins $name] in albion_hsu_$model_corner.lib and $direction in the netlist"
        }
    }
    dict for {name direction} $pins {
        if {![dict exists $ports $name] && $name ni {VDD VSS}} {
            fail "albion_hsu_$model_corner.lib has pin $name, which the netlist lacks"
        }
    }
    puts "albion_hsu_$model_corner.lib: [dict size $pins] pins"
}

if {$failures} {
    puts "VIEWS-CHECK FAIL: sta $mode, $failures problems"
    exit 1
}
puts "VIEWS-CHECK PASS: sta $mode at $corner"
