# Timing ECO on the routed and filled database, second session: makes the change list of
# flow/eco.tcl on a fresh copy of the route stage's database, legalizes only the new and resized
# cells, reroutes only the nets whose pins changed, and writes 5_route.odb. The wiring is never
# extracted before it is written, since extraction drops the router's patches in the session.
source [file join [file dirname [info script]] eco_common.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set file [open [file join $::env(REPORTS_DIR) 5_4_eco.rpt]]
set ::report_lines [split [string trimright [read $file] \n] \n]
close $file
set file [open [file join $::env(RESULTS_DIR) 5_4_eco_changes.tcl]]
set changes {}
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] ni {master inst remove net pins}} {
        error "eco: unknown change: $line"
    }
    lappend changes $line
}
close $file

array unset ::signature
foreach net [signal_nets $block] {
    set ::signature([$net getName]) [net_signature $net]
}

# Writes the database and its constraints, then extracts the written wiring for the record.
proc finish {} {
    set_thread_count 1
    eco_constraints
    set_thread_count $::env(NUM_CORES)
    write_db [file join $::env(RESULTS_DIR) 5_route.odb]
    write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_route.sdc]
    extracted_timing after
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_check_types -max_slew -max_capacitance -violators -digits 4
    write_report
    puts "eco: done"
}

proc find_master_or_fail {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc find_inst_or_fail {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# SWAPS ONLY
# Cells that keep their footprint keep every wire and filler, so the change is made in place.
set in_place 1
foreach change $changes {
    if {[lindex $change 0] ne "master"} {
        set in_place 0
        break
    }
    lassign $change kind name master
    set inst [find_inst_or_fail $block $name]
    if {[master_footprint [find_master_or_fail $master]] ne [master_footprint [$inst getMaster]]} {
        set in_place 0
        break
    }
}
set_thread_count $::env(NUM_CORES)
if {$in_place} {
    foreach change $changes {
        lassign $change kind name master
        [$block findInst $name] swapMaster [find_master_or_fail $master]
    }
    note "eco: [llength $changes] swaps made in place, every wire kept"
    finish
    exit
}

# CHANGES
global_route -start_incremental -allow_congestion
remove_fillers
array unset ::resized_cell
array unset ::new_cell
foreach change $changes {
    switch [lindex $change 0] {
        net {
            odb::dbNet_create $block [lindex $change 1]
        }
        inst {
            lassign $change kind name master x y orient
            set inst [odb::dbInst_create $block [find_master_or_fail $master] $name]
            set ::new_cell($name) 1
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        master {
            lassign $change kind name master
            set inst [find_inst_or_fail $block $name]
            set new_master [find_master_or_fail $master]
            if {[master_footprint $new_master] ne [master_footprint [$inst getMaster]]} {
                set ::resized_cell($name) 1
            }
            $inst swapMaster $new_master
        }
    }
}
foreach change $changes {
    if {[lindex $change 0] ne "pins"} continue
    set net [$block findNet [lindex $change 1]]
    foreach pin [lrange $change 2 end] {
        lassign $pin name term
        set iterm [[find_inst_or_fail $block $name] findITerm $term]
        if {[$iterm getNet] eq $net} continue
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}
foreach change $changes {
    if {[lindex $change 0] ne "remove"} continue
    odb::dbInst_destroy [find_inst_or_fail $block [lindex $change 1]]
}
# Every net of the change list has the recorded pins and no others.
foreach change $changes {
    if {[lindex $change 0] ne "pins"} continue
    set net [$block findNet [lindex $change 1]]
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {$now ne [lsort [lrange $change 2 end]]} {
        error "eco: net [lindex $change 1] has other pins than the change list gives"
    }
}

# LEGALIZE ONLY NEW AND RESIZED CELLS
# Every other placed cell is locked while the placer runs, so that only the ECO's cells move.
set locked {}
array unset ::placed_at
foreach inst [$block getInsts] {
    set name [$inst getName]
    set ::placed_at($name) [$inst getLocation]
    if {[info exists ::new_cell($name)] || [info exists ::resized_cell($name)]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [llength [lsearch -all -index 0 $changes remove]]
note "eco: [array size ::new_cell] cells added, [array size ::resized_cell] resized, $removed removed, [llength $locked] locked for legalization"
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
foreach net [signal_nets $block] {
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
    set owner [string range $pin 0 [expr {$cut - 1}]]
    set term [string range $pin [expr {$cut + 1}] end]
    if {$owner eq "PIN"} {
        set bterm [$block findBTerm $term]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    # The database keeps brackets escaped; the router may print them either way.
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $owner]]]
    }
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
if {$left != 0 || [lindex $counts end] != 0} {
    write_report
    error "eco: $left router violations left"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
finish
