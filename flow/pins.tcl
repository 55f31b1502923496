source [file join [file dirname [info script]] outline.tcl]

set ::pin_length 0.24

# Ports of one interface in the order that they take along an edge, buses bit by bit.
proc ::ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [expr {[info exists bit] ? $bit : 0}] $name]
            unset -nocomplain bit
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend names [lindex $entry 1]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return $names
}

# One pin shape, fixed, drawn with odb because place_pin centres a pin on the die's edge.
proc ::draw_pin {name layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# Spread ports evenly along a vertical or horizontal line, from one coordinate to another, each
# on a track of its layer. A west pin reaches east from x = at, a notch pin west from x = at,
# and a south pin north from y = at.
proc ::place_along {names layer side at from to} {
    set count [llength $names]
    set step [expr {double($to - $from) / $count}]
    set length [dbu $::pin_length]
    set half [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 2}]
    set index 0
    foreach name $names {
        set centre [on_track $layer [expr {round($from + ($index + 0.5) * $step)}]]
        switch $side {
            west  { draw_pin $name $layer $at [expr {$centre - $half}] [expr {$at + $length}] [expr {$centre + $half}] }
            notch { draw_pin $name $layer [expr {$at - $length}] [expr {$centre - $half}] $at [expr {$centre + $half}] }
            south { draw_pin $name $layer [expr {$centre - $half}] $at [expr {$centre + $half}] [expr {$at + $length}] }
        }
        incr index
    }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y

# LINKS
# West edge, link 0 at the north end, each link in a quarter of the edge.
set edge_low [expr {[$core yMin] + [dbu 2.0]}]
set edge_high [expr {[$core yMax] - [dbu 2.0]}]
set band [expr {($edge_high - $edge_low) / 4}]
for {set link 0} {$link < 4} {incr link} {
    set top [expr {$edge_high - $link * $band}]
    set names [ports_in_order [list link${link}_valid link${link}_first link${link}_data*]]
    place_along [lreverse $names] M4 west [$die xMin] [expr {$top - $band}] $top
}

# REGISTER PORT, CLOCKS, RESETS AND SCAN
# South edge, under the lane array and the register block.
set names [ports_in_order {scan_in* scan_en core_rst_n core_clk cfg_clk cfg_rst_n
    reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* scan_out*}]
place_along $names M5 south [$die yMin] [expr {round(0.12 * [$die xMax])}] [expr {round(0.55 * [$die xMax])}]

# SEEDS
# Inner vertical edge facing the notch, in its upper part. The edge lies inside the die and
# the r/z line buffers behind it fill M1 to M4, so the pins are on M6.
set names [ports_in_order {seed_valid* seed_data* seed_last}]
place_along $names M6 notch $notch_x [expr {$notch_y + [dbu 4.0]}] [expr {[$core yMax] - [dbu 4.0]}]
