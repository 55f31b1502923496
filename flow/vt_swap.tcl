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

# The same cell at the next threshold voltage along STEPS (a dict from one flavour to the next)
# with the same footprint, or "".
proc vt_twin {master steps} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt] || ![dict exists $steps $vt]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "${stem}[dict get $steps $vt]"]
    if {$twin eq "NULL" || [master_footprint $twin] ne [master_footprint $master]} {
        return ""
    }
    return $twin
}

proc slower_twin {master} {
    return [vt_twin $master {SL L L R}]
}

proc faster_twin {master} {
    return [vt_twin $master {R L L SL}]
}

# Slack at the worst signal pin of an instance, in the SDC's unit (ps): PROPERTY slack_max for
# setup, slack_min for hold. A register's data inputs count, since a swap changes its setup and
# hold times as well as its clock-to-output delay.
proc instance_slack {inst property} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} continue
        if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin $property]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc instance_setup_slack {inst} {
    return [instance_slack $inst slack_max]
}

proc instance_hold_slack {inst} {
    return [instance_slack $inst slack_min]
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

# Swaps cells on the worst paths of one kind for a threshold-voltage twin, one cell a path a round:
# DELAY max at the slow corner or min at the fast one, paths under MARGIN_PS. TWIN names the proc
# that gives a cell's twin, KEPT the proc that reads the slack that the swap must keep: the cell
# with the most of it takes the swap, which stays only where KEEP_PS / 2 is left afterwards.
# Returns the number of swaps. A timing query invalidates the paths that find_timing_paths
# returned, so each round first reads the cells of every path.
proc vt_swap_paths {delay margin_ps keep_ps max_rounds twin kept tag} {
    set block [ord::get_db_block]
    set corner [dict get {max slow min fast} $delay]
    set swaps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set paths {}
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 2000 \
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
                # The launching register is a candidate too: its clock-to-output delay is on
                # every path that it starts.
                if {[$twin [$inst getMaster]] eq ""} continue
                set slack [$kept $inst]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best eq ""} continue
            set new_master [$twin [$best getMaster]]
            puts [format "%s: %s %s -> %s (kept slack %.1f ps, path slack %.1f ps)" $tag \
                [$best getName] [[$best getMaster] getName] [$new_master getName] $best_slack $path_slack]
            set old_master [[$best getMaster] getName]
            replace_cell [$best getName] [$new_master getName]
            lappend done [$best getName]
            # Swaps on one path share its slack, so each is checked once made.
            set after [$kept $best]
            if {$after < $keep_ps / 2.0} {
                replace_cell [$best getName] $old_master
                puts [format "%s: %s back to %s (kept slack %.1f ps)" $tag [$best getName] $old_master $after]
                continue
            }
            incr swaps
        }
        if {![llength $done]} break
    }
    return $swaps
}

# Hold paths below MARGIN_PS at FF take slower cells that keep KEEP_PS of setup slack at SS.
proc hold_vt_swap {margin_ps keep_ps max_rounds} {
    return [vt_swap_paths min $margin_ps $keep_ps $max_rounds slower_twin instance_setup_slack hold_swap]
}

# Setup paths below MARGIN_PS at SS take faster cells that keep KEEP_PS of hold slack at FF.
proc setup_vt_swap {margin_ps keep_ps max_rounds} {
    return [vt_swap_paths max $margin_ps $keep_ps $max_rounds faster_twin instance_hold_slack setup_swap]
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
