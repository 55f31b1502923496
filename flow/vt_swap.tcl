# Repairs by threshold voltage on a routed database.
# Hold: a data-path cell or the launching register is swapped for the same cell of the next
# slower threshold voltage (SLVT to LVT, LVT to RVT). Slew: the driver of a net over the slew
# limit is swapped for the next faster one (RVT to LVT, LVT to SLVT). The kit draws the three flavours of a cell with the same size and the same pin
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

# The same cell at the next faster threshold voltage with the same footprint, or "".
proc faster_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "${stem}[dict get {R L L SL} $vt]"]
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

# Database names of the cells that drive the pins of a path, the launching register first. The
# database keeps brackets escaped, where the timer's names do not.
proc path_cells {path} {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        lappend cells [[sta::sta_to_db_inst $inst] getName]
    }
    return $cells
}

# Swaps cells on setup paths below MARGIN_PS at the slow corner for a faster twin, keeping KEEP_PS
# of hold slack at the fast corner on every swapped cell. Each swap takes the cell with the most
# hold slack on the path. Returns the number of swaps.
proc setup_vt_swap {margin_ps keep_ps max_rounds} {
    set block [ord::get_db_block]
    set swaps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set paths {}
        foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $margin_ps] {
            lappend paths [list [get_property $path slack] [path_cells $path]]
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
                if {[faster_twin [$inst getMaster]] eq ""} continue
                set slack [instance_hold_slack $inst]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best eq ""} continue
            set twin [faster_twin [$best getMaster]]
            puts [format "setup_swap: %s %s -> %s (hold slack %.1f ps, setup slack %.1f ps)" \
                [$best getName] [[$best getMaster] getName] [$twin getName] $best_slack $path_slack]
            set old_master [[$best getMaster] getName]
            replace_cell [$best getName] [$twin getName]
            lappend done [$best getName]
            set after [instance_hold_slack $best]
            if {$after < $keep_ps / 2.0} {
                replace_cell [$best getName] $old_master
                puts [format "setup_swap: %s back to %s (hold slack %.1f ps)" [$best getName] $old_master $after]
                continue
            }
            incr swaps
        }
        if {![llength $done]} break
    }
    return $swaps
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
            lappend paths [list [get_property $path slack] [path_cells $path]]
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

# Hold slack at the fast corner at the worst signal pin of an instance, in ps.
proc instance_hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# A name as the timer prints it, made a pattern for get_pins: brackets are literal. The database
# keeps instance names with the brackets escaped already.
proc sta_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Pins over the slew limit at either corner, by the database name of the instance that drives
# their net.
proc slew_misses {} {
    set misses {}
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -corner $corner -digits 4
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
            set driver ""
            foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [sta_name $pin]]]] {
                if {[get_property $candidate direction] eq "output"} {
                    set driver [[sta::sta_to_db_inst [get_cells -of_objects $candidate]] getName]
                }
            }
            dict lappend misses $driver $pin
        }
    }
    return $misses
}

# Swaps the driver of each net over the slew limit for a faster twin (the next one first), where
# the swap alone clears every pin of that net and leaves at least HOLD_MARGIN_PS of hold slack on
# the driver's pins. Returns the number of swaps; a net that no swap clears keeps its driver.
proc slew_vt_swap {hold_margin_ps} {
    set block [ord::get_db_block]
    set swaps 0
    dict for {driver pins} [slew_misses] {
        set inst [expr {$driver eq "" ? "NULL" : [$block findInst $driver]}]
        if {$inst eq "NULL"} {
            puts "slew_swap: [lindex $pins 0] has no driving cell here"
            continue
        }
        set old_master [[$inst getMaster] getName]
        set twin [faster_twin [$inst getMaster]]
        set done 0
        while {$twin ne ""} {
            replace_cell $driver [$twin getName]
            set left [dict exists [slew_misses] $driver]
            set hold [instance_hold_slack $inst]
            puts [format "slew_swap: %s as %s: %s, hold slack %.1f ps" $driver [$twin getName] \
                [expr {$left ? "still over the limit" : "clear"}] $hold]
            if {$hold < $hold_margin_ps} break
            if {!$left} {
                set done 1
                break
            }
            set twin [faster_twin $twin]
        }
        if {$done} {
            puts [format "slew_swap: %s %s -> %s (%d pins were over)" $driver $old_master \
                [[$inst getMaster] getName] [llength [lsort -unique $pins]]]
            incr swaps
        } elseif {[[$inst getMaster] getName] ne $old_master} {
            replace_cell $driver $old_master
        }
    }
    return $swaps
}
