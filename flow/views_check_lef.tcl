# Reads the abstract back next to a cell that fills the notch, as the cluster builder will, and
# fails on a shape in the notch, a gap in the obstructions, a pin off the L's edge or a missing
# supply pin. VIEWS_LEF, VIEWS_TECH_LEF, VIEWS_DIE, VIEWS_NOTCH and VIEWS_CHECK_DIR come from views.mk.
set failures 0
proc fail {message} {
    incr ::failures
    puts "VIEWS-CHECK FAIL: lef: $message"
}

# The frozen outline from VIEWS_DIE and VIEWS_NOTCH, in database units
lassign [lmap value [concat $::env(VIEWS_DIE) $::env(VIEWS_NOTCH)] {expr {round($value * 1000)}}] \
    die_x die_y notch_x notch_y
set covered_layers {M1 M2 M3 M4 M5 M6 M7}

# NOTCH CELL
set notch_lef $::env(VIEWS_CHECK_DIR)/notch_cell.lef
set channel [open $notch_lef w]
puts $channel "VERSION 5.8 ;\nMACRO notch_cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;\n  OBS" [expr {($die_x - $notch_x) / 1000.0}] [expr {($die_y - $notch_y) / 1000.0}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    puts $channel [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer [expr {($die_x - $notch_x) / 1000.0}] [expr {($die_y - $notch_y) / 1000.0}]]
}
puts $channel "  END\nEND notch_cell\nEND LIBRARY"
close $channel

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_lef $notch_lef

set db [ord::get_db]
set hsu [$db findMaster albion_hsu]
set notch_master [$db findMaster notch_cell]
if {$hsu eq "NULL"} {
    fail "no macro albion_hsu in $::env(VIEWS_LEF)"
    puts "VIEWS-CHECK FAIL: lef, $failures problems"
    exit 1
}

# PLACEMENT
# The block at the origin in R0 and the notch cell on the notch's corner
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip views_check]

set hsu_inst [odb::dbInst_create $top $hsu u_hsu]
$hsu_inst setLocation 0 0
$hsu_inst setPlacementStatus PLACED
set notch_inst [odb::dbInst_create $top $notch_master u_cluster]
$notch_inst setLocation $notch_x $notch_y
$notch_inst setPlacementStatus PLACED
set notch_box [$notch_inst getBBox]
puts "placed albion_hsu at (0, 0) and notch_cell at ([expr {$notch_x / 1000.0}], [expr {$notch_y / 1000.0}])"

if {[$hsu getWidth] != $die_x || [$hsu getHeight] != $die_y} {
    fail "size [$hsu getWidth] by [$hsu getHeight], expected $die_x by $die_y"
}

# Interiors overlap; shapes that only touch the notch's edge do not
proc overlaps_notch {box} {
    global notch_x notch_y die_x die_y
    return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y && [$box xMin] < $die_x && [$box yMin] < $die_y}]
}

proc area {box} {
    return [expr {wide([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# OBSTRUCTIONS
set covered {}
set obstruction_count 0
foreach box [$hsu getObstructions] {
    incr obstruction_count
    set layer [$box getTechLayer]
    set name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
    if {[overlaps_notch $box]} {
        fail "obstruction on $name in the notch: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    dict incr covered $name [area $box]
}

# PINS
set signal_pins 0
set supply_layers {}
foreach mterm [$hsu getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            dict lappend supply_layers $name [[$box getTechLayer] getName]
            if {[overlaps_notch $box]} { fail "supply pin $name in the notch" }
        }
        continue
    }
    incr signal_pins
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        dict incr covered $layer [area $box]
        if {[overlaps_notch $box]} { fail "pin $name in the notch" }
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set on_edge [expr {$x0 == 0 || $y0 == 0 || ($x1 == $die_x && $y1 <= $notch_y)
            || ($y1 == $die_y && $x1 <= $notch_x) || ($x1 == $notch_x && $y0 >= $notch_y)
            || ($y1 == $notch_y && $x0 >= $notch_x)}]
        if {!$on_edge} { fail "pin $name on $layer at $x0 $y0 $x1 $y1 is not on an edge of the L" }
    }
}
foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply]} {
        fail "no supply pin $supply"
    } elseif {[lsort -unique [dict get $supply_layers $supply]] ne "M9"} {
        fail "supply pin $supply on [lsort -unique [dict get $supply_layers $supply]], expected M9"
    }
}

# Obstructions and pins together must cover the L on every signal layer
set l_area [expr {wide($die_x) * $notch_y + wide($notch_x) * ($die_y - $notch_y)}]
foreach layer $covered_layers {
    set found [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0}]
    if {$found != $l_area} {
        fail "obstructions and pins on $layer cover [expr {$found / 1e6}] um2 of the L's [expr {$l_area / 1e6}] um2"
    }
}
if {![dict exists $covered M8]} {
    fail "no obstruction on the M8 mesh"
}

# The notch cell's own shapes must clear the block's on every layer
foreach box [$notch_master getObstructions] {
    set layer [[$box getTechLayer] getName]
    foreach other [$hsu getObstructions] {
        if {[$other getTechLayer] eq "NULL" || [[$other getTechLayer] getName] ne $layer} continue
        if {[$other xMax] > [$box xMin] + $notch_x && [$other yMax] > [$box yMin] + $notch_y} {
            fail "notch_cell on $layer overlaps the block's obstruction at [$other xMin] [$other yMin]"
        }
    }
}

puts "albion_hsu: $signal_pins signal pins, $obstruction_count obstruction shapes, supply pins\
    [join [dict keys $supply_layers] {, }] on M9"
if {$failures} {
    puts "VIEWS-CHECK FAIL: lef, $failures problems"
    exit 1
}
puts "VIEWS-CHECK PASS: lef"
