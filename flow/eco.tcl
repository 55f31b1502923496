# Run by make eco through ORFS's run target, on the filled database of the route stage.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] outline.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
proc extracted_timing {stage} {
    set spef [file join $::env(RESULTS_DIR) 5_4_eco_$stage.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "ECO %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    puts [join $lines \n]
    return $lines
}
set report [extracted_timing before]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Pins, places and masters of every signal net, to find the nets that the repair touches.
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend items [list PIN [$bterm getName]]
    }
    return [lsort $items]
}
array unset ::signature
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ::signature([$net getName]) [net_signature $net]
}

# CLOCK PINS OF PORT REGISTERS
# The walk over the clock paths below stopped with ORD-2018 on 12 threads and ran through on 2,
# so it runs on one thread.
set_thread_count 1
# Sign-off holds every register on a port path within 5% of the period (44.45 ps here) of the
# mean clock arrival at each corner. A register more than 35 ps off is moved to the ungated
# tree net, a leaf or one nearer the root, that passes within 30 um of it and whose driver
# brings its arrival nearest the mean. Its own wire is assumed to stay as it is.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
set ps 1e-12
lassign [::clock_arrival::measure core_clk] clock_name register_pins clock_means
source [file join $::env(FLOW_SCRIPTS) port_registers.tcl]
set on_port [port_registers]

proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
}

set leaves {}
foreach net [$block getNets] {
    if {![regexp {^clknet_.*_core_clk(_regs)?$} [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
    set arrival [dict get [driver_arrival $net] core_clk]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    lappend leaves [list $net $arrival [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set moved 0
dict for {pin corners} $register_pins {
    set inst_name [get_full_name [$pin instance]]
    if {![dict exists $on_port $inst_name]} continue
    set off 0.0
    dict for {corner latency} $corners {
        set off [expr {max($off, abs($latency - [dict get $clock_means $corner]))}]
    }
    if {$off <= 35 * $ps} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    if {![regexp {^clknet_.*_core_clk(_regs)?$} [$old_net getName]]} {
        puts [format "eco: %s is %.1f ps off the mean behind a clock gate, left as it is" $inst_name [expr {$off / $ps}]]
        continue
    }
    set old_arrival [dict get [driver_arrival $old_net] core_clk]
    lassign [$inst getLocation] x y
    set best [list $off $old_net]
    foreach leaf $leaves {
        lassign $leaf net arrival x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$distance > [dbu 30.0]} continue
        set new_off 0.0
        dict for {corner latency} $corners {
            set estimate [expr {$latency - [dict get $old_arrival $corner] + [dict get $arrival $corner]}]
            set new_off [expr {max($new_off, abs($estimate - [dict get $clock_means $corner]))}]
        }
        if {$new_off < [lindex $best 0]} { set best [list $new_off $net] }
    }
    lassign $best new_off new_net
    if {$new_net eq $old_net} {
        puts [format "eco: %s is %.1f ps off the mean and no leaf nearby is better" $inst_name [expr {$off / $ps}]]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $new_net
    incr moved
    puts [format "eco: %s moved from %s to %s, %.1f ps off the mean, about %.1f ps after" $inst_name \
        [$old_net getName] [$new_net getName] [expr {$off / $ps}] [expr {$new_off / $ps}]]
}
puts "eco: $moved port registers moved to another clock net"

set_thread_count $::env(NUM_CORES)

# REPAIR
# Fillers go first so that new and resized cells find room. Only the setup and hold misses that
# extraction shows are repaired; the margins match the clock-tree stage.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# The wires of every net whose pins changed, moved or were resized are removed, so that the
# routers route those nets again and keep the rest.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists ::signature($name)] && $::signature($name) eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
# One pass of the router: it routes the reopened nets, and a further pass over the violations
# that the route stage left would take as long as that stage.
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 1 -droute_end_iter 1
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

lappend report {*}[extracted_timing after]
set file [open [file join $::env(REPORTS_DIR) 5_4_eco.rpt] w]
puts $file [join $report \n]
close $file
write_db [file join $::env(RESULTS_DIR) 5_route.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_route.sdc]
puts "eco: done"
