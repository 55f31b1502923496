# GEOMETRY OF THE L
# ORFS sources the hooks inside its procedures, so these live in the global namespace.

proc ::um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The site and row pitch in database units, from the first row.
proc ::row_pitch {} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    return [list [$site getWidth] [$site getHeight]]
}

# The north-east notch, 0.4 W by 0.4 H, with its inner corner on the site and row grid:
# {x_low y_low x_high y_high} in database units, reaching the die's corner.
proc ::notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    lassign [row_pitch] site_width row_height
    set x [expr {0.6 * [$die xMax]}]
    set y [expr {0.6 * [$die yMax]}]
    set x [expr {[$core xMin] + round(($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
    return [list $x $y [$die xMax] [$die yMax]]
}

# Layer tracks: the coordinate of the track nearest to a value, in database units.
proc ::on_track {layer_name value} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    }
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}
