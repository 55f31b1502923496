# Hold repair by threshold voltage on a routed database.
# A data-path cell is swapped for the same cell of the next slower threshold voltage (SLVT to LVT,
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

# Setup slack in ps at the worst output pin of an instance, at the slow corner.
proc instance_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack * 1e12)}]
    }
    return $worst
}

# Swaps cells on hold paths below MARGIN_PS at the fast corner, keeping KEEP_PS of setup slack on
# every swapped cell. Returns the number of swaps.
proc hold_vt_swap {margin_ps keep_ps max_rounds} {
    set block [ord::get_db_block]
    set swaps 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -corner fast -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $margin_ps]
        if {![llength $paths]} break
        set done {}
        foreach path $paths {
            set best ""
            set best_slack $keep_ps
            set points [get_property $path points]
            foreach point [lrange $points 1 end] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set name [get_full_name $pin]
                set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
                if {$inst eq "NULL" || [$inst getName] in $done} continue
                set master [$inst getMaster]
                if {[$master isSequential] || [slower_twin $master] eq ""} continue
                set slack [instance_setup_slack $inst]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best eq ""} continue
            set twin [slower_twin [$best getMaster]]
            puts [format "hold_swap: %s %s -> %s (setup slack %.1f ps, path hold slack %.1f ps)" \
                [$best getName] [[$best getMaster] getName] [$twin getName] $best_slack \
                [expr {[get_property $path slack] * 1e12}]]
            replace_cell [$best getName] [$twin getName]
            lappend done [$best getName]
            incr swaps
        }
        if {![llength $done]} break
    }
    return $swaps
}
