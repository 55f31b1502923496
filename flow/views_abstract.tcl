# Abstract and netlists of the final database: the raw abstract for scripts/views_lef.py, the
# outline and supply shapes that it needs, and the netlists with and without supplies.
source [file join [file dirname [info script]] outline.tcl]

set folder $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $folder/albion_hsu.raw.lef
write_verilog $folder/albion_hsu.v
write_verilog -include_pwr_gnd $folder/albion_hsu_pg.v

# GEOMETRY
# Database units. The notch is the one that the floorplan cut, and the M8 straps are the mesh
# that the abstract obstructs as drawn.
set lines [list "units [$block getDbUnitsPerMicron]"]
set die [$block getDieArea]
lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
lappend lines "notch [notch_box]"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M8"} {
                lappend lines "strap $layer [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

# Nearest approach of the supply shapes and cells to the notch, per layer: the highest y of a
# shape east of the notch's x, and the highest x of a shape north of its y. Signal wires are
# kept out by the notch's obstructions.
lassign [notch_box] notch_x notch_y
set reach {}
proc note_reach {layer x0 y0 x1 y1} {
    upvar reach reach notch_x notch_x notch_y notch_y
    if {$x1 > $notch_x && (![dict exists $reach $layer y] || $y1 > [dict get $reach $layer y])} {
        dict set reach $layer y $y1
    }
    if {$y1 > $notch_y && (![dict exists $reach $layer x] || $x1 > [dict get $reach $layer x])} {
        dict set reach $layer x $x1
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                note_reach [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    note_reach cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
dict for {layer sides} $reach {
    lappend lines "reach $layer [expr {[dict exists $sides x] ? [dict get $sides x] : {-}}]\
        [expr {[dict exists $sides y] ? [dict get $sides y] : {-}}]"
}

# Pins on their layer's tracks after a flip about the block's vertical (MY) or horizontal (MX) axis.
set tech [[ord::get_db] getTech]
dict set flipped MY 0
dict set flipped MX 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            incr pins
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$grid getGridPatternY 0] origin count step
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set mirrored [expr {[$die yMax] - $centre}]
                if {($mirrored - $origin) % $step == 0} { dict incr flipped MX }
                if {($centre - $origin) % $step == 0} { dict incr flipped MY }
            } else {
                lassign [$grid getGridPatternX 0] origin count step
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set mirrored [expr {[$die xMax] - $centre}]
                if {($mirrored - $origin) % $step == 0} { dict incr flipped MY }
                if {($centre - $origin) % $step == 0} { dict incr flipped MX }
            }
        }
    }
}
lappend lines "flip MY [dict get $flipped MY] of $pins" "flip MX [dict get $flipped MX] of $pins"

set channel [open $folder/albion_hsu.geometry w]
puts $channel [join $lines \n]
close $channel
puts [join [lsearch -all -inline -not -regexp $lines {^strap}] \n]
