# Hold repair by threshold voltage on a routed database.
# A data-path cell or the launching register is swapped for the same cell of the next slower threshold voltage (SLVT to LVT,
# LVT to RVT). The kit draws the three flavours of a cell with the same size and the same pin
# shapes, and the swap is made only where the two masters' footprints are equal, so every wire
# stays as it is. Each swap takes the cell with the most setup slack on the worst hold path.

# Size and pin shapes of a master, cached by name.
proc master_footprint {master} {
    set name [$master getName]
    if {![info exists ::master_footprints($name)]} {
        set items [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            lappend items [list [$mterm getName] [lsort $shapes]]
        }
        set ::master_footprints($name) [lsort $items]
    }
    return $::master_footprints($name)
}

# The same cell at the next slower threshold voltage with the same footprint, or "".
proc slower_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem vt]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "${stem}[dict get {SL L L R} $vt]"]
    if {$twin eq "NULL" || [master_footprint $twin] ne [master_footprint $master]} {
        return ""
    }
    return $twin
}

# Setup slack at the worst signal pin of an instance, in the SDC's unit (ps). A register's data
# inputs count, since a swap changes its setup time as well as its clock-to-output delay.
proc instance_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Swaps cells on hold paths below MARGIN_PS at the fast corner, keeping KEEP_PS of setup slack on
# every swapped cell. Returns the number of swaps. A timing query invalidates the paths that
# find_timing_paths returned, so each round first reads the cells of every path.
proc hold_vt_swap {margin_ps keep_ps max_rounds} {
    set block [ord::get_db_block]
    set swaps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set paths {}
        foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $margin_ps] {
            set cells {}
            foreach point [lrange [get_property $path points] 1 end] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set name [get_full_name $pin]
                lappend cells [string range $name 0 [expr {[string last / $name] - 1}]]
            }
            lappend paths [list [get_property $path slack] $cells]
        }
        if {![llength $paths]} break
        set done {}
        foreach path $paths {
            lassign $path path_slack cells
            set best ""
            set best_slack $keep_ps
            foreach name $cells {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || $name in $done} continue
                set master [$inst getMaster]
                # The launching register is a candidate too: its clock-to-output delay is on
                # every path that it starts.
                if {[slower_twin $master] eq ""} continue
                set slack [instance_setup_slack $inst]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best eq ""} continue
            set twin [slower_twin [$best getMaster]]
            puts [format "hold_swap: %s %s -> %s (setup slack %.1f ps, hold slack %.1f ps)" \
                [$best getName] [[$best getMaster] getName] [$twin getName] $best_slack $path_slack]
            set old_master [[$best getMaster] getName]
            replace_cell [$best getName] [$twin getName]
            lappend done [$best getName]
            # Swaps on one path share its setup slack, so each is checked once made.
            set after [instance_setup_slack $best]
            if {$after < $keep_ps / 2.0} {
                replace_cell [$best getName] $old_master
                puts [format "hold_swap: %s back to %s (setup slack %.1f ps)" [$best getName] $old_master $after]
                continue
            }
            incr swaps
        }
        if {![llength $done]} break
    }
    return $swaps
}
