# Timing ECO on the routed and filled database, first session: reads the extracted timing, makes
# the repairs in this session and writes them as a change list (5_4_eco_changes.tcl), which
# flow/eco_route.tcl makes on a fresh copy of the route stage's database. The extraction here
# drops the router's patches from the wires of this session (runs/eco_stage.rst), so nothing of
# this session's database is written.
source [file join [file dirname [info script]] eco_common.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set route_markers [count_markers [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
if {$route_markers < 0} {
    note "eco: route stage left no violation report"
} else {
    note "eco: route stage left $route_markers router violations"
}

array unset ::signature
foreach net [signal_nets $block] {
    set ::signature([$net getName]) [net_signature $net]
}

# CLOCK PINS OF PORT REGISTERS
# The walk over the clock paths stopped with ORD-2018 on 12 threads and ran through on 2, so it
# runs on one thread.
set_thread_count 1
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# at each corner. A register that comes within 2 ps of that window moves to a nearby leaf.
eco_constraints
extracted_timing before
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -violators -digits 4
set ps 1e-12
set window [expr {0.05 * [get_property [get_clocks core_clk] period] * $ps}]
set move_above [expr {$window - 2 * $ps}]
lassign [::clock_arrival::measure core_clk] clock_name register_pins clock_means
source [file join $::env(FLOW_SCRIPTS) port_registers.tcl]
# Rewiring repairs (port-register moves, buffers, other drive strengths) reopen nets, which the
# second session reroutes. The router's incremental pass over this routed database has not
# converged in any trial (runs/eco_stage.rst), so they run only with ECO_REWIRE=1; by default the
# stage keeps every wire, makes the swaps and reports what still misses, and sign-off judges it.
set rewire [expr {[info exists ::env(ECO_REWIRE)] && $::env(ECO_REWIRE)}]
if {$rewire} {
    set moved_clocks [move_port_registers $register_pins $clock_means [expr {$move_above / $ps}] eco]
} else {
    set moved_clocks 0
}
note [format "eco: %d port registers moved to another clock net (window %.2f ps)" $moved_clocks [expr {$window / $ps}]]

set_thread_count $::env(NUM_CORES)

# REPAIR
array unset ::before_master
foreach inst [$block getInsts] {
    set ::before_master([$inst getName]) [[$inst getMaster] getName]
}

# The hold margin is the step between the flow's extraction and sign-off at FF (about 1 ps), and
# some 6 ps for the chip's flat timing, which reads hold inside a block a few ps worse than the
# block alone. Swaps keep every wire; the stage margin of 15 ps asked for some 250 buffers here.
set hold_margin 8
# Threshold-voltage swaps come first, since they keep every wire: slower cells where hold misses,
# faster ones where setup misses, then faster drivers where slew misses.
set vt_swaps [hold_vt_swap $hold_margin 30 20]
note "eco: $vt_swaps cells swapped to a slower threshold voltage for hold"
# Setup paths under ECO_SETUP_MARGIN (ps, 5 unless set) take faster cells that have 10 ps of hold
# slack at FF. The flow's extraction and sign-off's read hold 3 ps apart at FF in the release run
# (runs/eco_stage.rst), and setup at SS was met by 1.8 ps; 5 ps keeps a step of that size.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set setup_swaps [setup_vt_swap $setup_margin 10 20]
note "eco: $setup_swaps cells swapped to a faster threshold voltage for setup (margin $setup_margin ps)"
set slew_swaps [slew_vt_swap $hold_margin]
note "eco: $slew_swaps drivers swapped to a faster threshold voltage for slew"
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_wns [fresh_worst_slack max slow]
set hold_wns [fresh_worst_slack min fast]
note [format "eco: after the swaps: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew and %d capacitance misses" \
    $setup_wns $hold_wns $slew_misses $cap_misses]
# Repairs that need new wires come only for what still misses the specification's own limits.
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

# CHANGE LIST
# One Tcl list a line: "master INST MASTER" for a cell of another master, "inst INST MASTER X Y
# ORIENT" for a new cell, "remove INST", "net NET" for a new net, and "pins NET {INST PIN}..." for
# every pin of a net whose connections changed.
set changes {}
set added 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists ::before_master($name)]} {
        lappend changes [list inst $name $master {*}[$inst getLocation] [$inst getOrient]]
        incr added
    } elseif {$::before_master($name) ne $master} {
        lappend changes [list master $name $master]
        incr swapped
    }
}
set removed 0
foreach name [array names ::before_master] {
    if {[$block findInst $name] eq "NULL"} {
        lappend changes [list remove $name]
        incr removed
    }
}
set rewired 0
foreach net [signal_nets $block] {
    set name [$net getName]
    set new [expr {![info exists ::signature($name)]}]
    if {!$new && $::signature($name) eq [net_signature $net]} continue
    set ports [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
    set ports_before [lsort [lmap item [expr {$new ? {} : $::signature($name)}] {
        if {[lindex $item 0] ne "PIN"} continue
        lindex $item 1
    }]]
    if {$ports ne $ports_before} {
        error "eco: the ports of net $name changed, which the change list does not carry"
    }
    if {$new} {
        lappend changes [list net $name]
    }
    lappend changes [list pins $name {*}[lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    incr rewired
}
note "eco: change list: $swapped cells of another master, $added added, $removed removed, $rewired nets with changed pins"
set file [open [file join $::env(RESULTS_DIR) 5_4_eco_changes.tcl] w]
puts $file "# ECO change list, written by flow/eco.tcl, made by flow/eco_route.tcl."
foreach change $changes {
    puts $file $change
}
close $file
write_report
puts "eco: changes written"
