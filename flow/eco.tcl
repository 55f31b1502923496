# Timing ECO on the routed and filled database, rerouting only the nets that it changes.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] hold_swap.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::report_lines {}

proc note {line} {
    puts $line
    lappend ::report_lines $line
}

# EXTRACTED TIMING
proc extracted_timing {stage} {
    set spef [file join $::env(RESULTS_DIR) 5_4_eco_$stage.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach corner {slow fast} {
        note [format "eco: %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
}

# worst_slack can keep a figure from before replace_cell; a path search reads afresh.
proc fresh_worst_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
        -sort_by_slack] 0]
    return [get_property $path slack]
}

proc count_markers {report} {
    if {![file exists $report]} {
        return -1
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

set route_markers [count_markers [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
if {$route_markers < 0} {
    note "eco: route stage left no violation report"
} else {
    note "eco: route stage left $route_markers router violations"
}


# Pins, places and footprints of a net, to find the nets that the ECO touches. A cell swapped for
# its twin of another threshold voltage keeps its footprint, and its nets keep their wires.
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
            [master_footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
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
# The walk over the clock paths stopped with ORD-2018 on 12 threads and ran through on 2, so it
# runs on one thread.
set_thread_count 1
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# at each corner. A register that comes within 2 ps of that window moves to a nearby leaf.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
# The flow's extra hold margins on the scan inputs and the store data registers cover the step to
# extracted parasitics, which this stage already has.
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_clock_uncertainty -hold 8 [get_pins {u_store.store_data*/CLK}]
extracted_timing before
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
set ps 1e-12
set window [expr {0.05 * [get_property [get_clocks core_clk] period] * $ps}]
set move_above [expr {$window - 2 * $ps}]
lassign [::clock_arrival::measure core_clk] clock_name register_pins clock_means
source [file join $::env(FLOW_SCRIPTS) port_registers.tcl]
# Rewiring repairs (port-register moves, buffers, other drive strengths) reopen nets, and the
# router's incremental pass over this routed database has not converged in any trial
# (runs/eco_stage.rst). They run only with ECO_REWIRE=1; by default the stage keeps every wire,
# makes the swaps and reports what still misses, and sign-off judges it.
set rewire [expr {[info exists ::env(ECO_REWIRE)] && $::env(ECO_REWIRE)}]
if {$rewire} {
    set moved_clocks [move_port_registers $register_pins $clock_means [expr {$move_above / $ps}] eco]
} else {
    set moved_clocks 0
}
note [format "eco: %d port registers moved to another clock net (window %.2f ps)" $moved_clocks [expr {$window / $ps}]]

set_thread_count $::env(NUM_CORES)

# REPAIR
remove_fillers
array unset ::before_master
foreach inst [$block getInsts] {
    set ::before_master([$inst getName]) [[$inst getMaster] getName]
}

# The hold margin is the step between the flow's extraction and sign-off at FF (about 1 ps), with
# some room. The stage margin of 15 ps asked for some 250 buffers here.
set hold_margin 3
global_route -start_incremental -allow_congestion
# Threshold-voltage swaps come first, since they keep every wire. Repairs that need new wires
# (buffers, other drive strengths) come only for what then still misses the specification's
# own limits: the router's incremental pass over this routed database has not converged in any
# trial (runs/eco_stage.rst), so an ECO that reopens nets stops the chain.
set vt_swaps [hold_vt_swap $hold_margin 30 20]
note "eco: $vt_swaps cells swapped to a slower threshold voltage for hold"
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_wns [fresh_worst_slack max slow]
set hold_wns [fresh_worst_slack min fast]
note [format "eco: after the swaps: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew and %d capacitance misses" \
    $setup_wns $hold_wns $slew_misses $cap_misses]
if {!$rewire} {
    note "eco: rewiring repairs off (ECO_REWIRE=1 turns them on); what misses above is left to sign-off"
} else {
    if {$slew_misses || $cap_misses} {
        repair_design -slew_margin 2 -cap_margin 2 -verbose
    }
    if {$setup_wns < 0} {
        repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    }
    if {$hold_wns < 0} {
        repair_timing -hold -hold_margin $hold_margin -verbose
    }
}

# LEGALIZE ONLY NEW AND RESIZED CELLS
# Every other placed cell is locked while the placer runs, so that only the ECO's cells move.
set added 0
set resized 0
set locked {}
array unset ::placed_at
foreach inst [$block getInsts] {
    set name [$inst getName]
    set ::placed_at($name) [$inst getLocation]
    if {![info exists ::before_master($name)]} {
        incr added
        continue
    }
    set master [$inst getMaster]
    if {$::before_master($name) ne [$master getName] && ([master_footprint $master] ne
            [master_footprint [[ord::get_db] findMaster $::before_master($name)]])} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[array size ::before_master] - ([llength [$block getInsts]] - $added)}]
note "eco: $added cells added, $resized resized, $removed removed, [llength $locked] locked for legalization"

# NOTHING TO CHANGE
# A clean routed database with every check met keeps its routing as it is.
if {!$added && !$resized && !$removed && !$moved_clocks && $route_markers == 0} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    note "eco: no cell added, moved or resized, routing kept as it is"
    foreach corner {slow fast} {
        note [format "eco: kept %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
            [fresh_worst_slack max $corner] [fresh_worst_slack min $corner]]
    }
    # extract_parasitics drops the router's patches from the wires in this session, so the
    # swaps go onto a fresh copy of the route stage's database, which keeps them and its fillers.
    set fresh [odb::dbDatabase_create]
    odb::read_db $fresh [file join $::env(RESULTS_DIR) 5_3_fillcell.odb]
    set fresh_block [[$fresh getChip] getBlock]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists ::before_master($name)]} continue
        set master [[$inst getMaster] getName]
        if {$::before_master($name) eq $master} continue
        [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
        incr swapped
    }
    note "eco: $swapped swaps written onto the route stage's database"
    set file [open [file join $::env(REPORTS_DIR) 5_4_eco.rpt] w]
    puts $file [join $::report_lines \n]
    close $file
    odb::write_db $fresh [file join $::env(RESULTS_DIR) 5_route.odb]
    write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_route.sdc]
    puts "eco: done"
    exit
}

detailed_placement -max_displacement {10 5}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
set total_move 0
set max_move 0
foreach inst [$block getInsts] {
    lassign $::placed_at([$inst getName]) x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance == 0} continue
    incr moved
    incr total_move $distance
    set max_move [expr {max($max_move, $distance)}]
}
note [format "eco: %d cells moved by legalization, %.2f um in all, %.2f um at most" $moved \
    [um $total_move] [um $max_move]]
check_placement -verbose

# REOPEN CHANGED NETS
# A net keeps its wire unless its pins changed, moved or were resized.
proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        return 1
    }
    return 0
}

set reopened 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![info exists ::signature($name)]} {
        incr new_nets
        continue
    }
    if {$::signature($name) eq [net_signature $net]} continue
    incr reopened [destroy_wire $net]
}
note "eco: $reopened nets reopened, $new_nets new nets"
global_route -end_incremental -allow_congestion

# The database still carries the global-route guides of every routed net, and the detailed
# router lays a track-assigned wire along each guide that it reads, over the net's own wires.
# Only the nets to be routed keep their guides. The others are kept here, for a net that has to
# be reopened later.
array unset ::stored_guides
proc keep_guides_of_open_nets {block} {
    set open 0
    set missing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            set guides {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {[llength $guides]} {
                set ::stored_guides([$net getName]) $guides
            }
            $net clearGuides
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr open
        if {![llength [$net getGuides]]} { incr missing }
    }
    if {$missing} {
        error "eco: $missing of $open nets to route have no global route"
    }
    return $open
}

proc restore_guides {net} {
    set name [$net getName]
    if {![info exists ::stored_guides($name)]} return
    foreach guide $::stored_guides($name) {
        lassign $guide layer via_layer x0 y0 x1 y1
        odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box[incr ::guide_boxes] $x0 $y0 $x1 $y1] 0
    }
}
set ::guide_boxes 0

# DETAILED ROUTE
# The router's first passes route only the open nets. Its later passes also repair around the
# markers that are left, the route stage's ones among them.
proc pin_net {block pin} {
    set cut [string last / $pin]
    set owner [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]
    set term [string range $pin [expr {$cut + 1}] end]
    if {$owner eq "PIN"} {
        set bterm [$block findBTerm $term]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} { return NULL }
    set iterm [$inst findITerm $term]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

set drc_report [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
set router_log [file join $::env(REPORTS_DIR) 5_4_eco_drt.log]
for {set attempt 1} {1} {incr attempt} {
    note "eco: detailed route attempt $attempt, [keep_guides_of_open_nets $block] nets to route"
    set failed [catch {tee -file $router_log [list detailed_route -output_drc $drc_report \
        -droute_end_iter 30 -verbose 1]} message]
    if {!$failed} break
    # DRT-1231 names a pin without an access point, on a net that the ECO did not touch.
    # Its wire goes too, and the router starts again.
    set file [open $router_log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 3} {
        error "eco: detailed route stopped: $message"
    }
    set destroyed 0
    foreach {line pin} $pins {
        set net [pin_net $block $pin]
        if {$net eq "NULL"} {
            error "eco: DRT-1231 names $pin, which has no net here"
        }
        if {[destroy_wire $net]} {
            restore_guides $net
            incr destroyed
        }
    }
    note "eco: DRT-1231, $destroyed more nets reopened"
}

set file [open $router_log]
set counts [regexp -all -inline -line {Number of violations = (\d+)} [read $file]]
close $file
if {![llength $counts]} {
    error "eco: the router reported no violation count"
}
note "eco: router violations after its first pass [lindex $counts 1], at the end [lindex $counts end]"
set left [count_markers $drc_report]
if {$left < 0} {
    set left [lindex $counts end]
}
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extracted_timing after
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
set file [open [file join $::env(REPORTS_DIR) 5_4_eco.rpt] w]
puts $file [join $::report_lines \n]
close $file

if {$left != 0 || [lindex $counts end] != 0} {
    error "eco: $left router violations left"
}
write_db [file join $::env(RESULTS_DIR) 5_route.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_route.sdc]
puts "eco: done"
