# Names of the registers on port paths, as a dict with the instance names as keys. Clocks, the
# scan enable and the asynchronous resets carry no port budget, so their fanout is left out.
proc ::port_registers {{direction both}} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk cfg_clk scan_en core_rst_n cfg_rst_n}} { lappend inputs $port }
    }
    set found {}
    if {$direction in {both input}} {
        foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
            dict set found [get_full_name [$pin instance]] 1
        }
    }
    if {$direction in {both output}} {
        foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
            if {[$pin instance] ne "NULL"} { dict set found [get_full_name [$pin instance]] 1 }
        }
    }
    return $found
}

# Latency at the output of the driver of a clock net, {clock {corner seconds}}.
proc ::clock_net_arrival {net} {
    set driver [$net getFirstOutput]
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
}

proc ::is_core_leaf {net} {
    return [expr {[regexp {^clknet_.*_core_clk(_regs)?$} [$net getName]] && [$net getFirstOutput] ne "NULL"}]
}

# A tree buffer or inverter, not a dummy load, which drives nothing
proc ::drives_tree {inst} {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Moves each core_clk port register that lies more than LIMIT_PS off the mean arrival at some
# corner to the ungated leaf net that passes within 30 um of it and whose driver brings its arrival
# nearest the mean, farthest register first. Its own wire is assumed to stay as it is. A net takes
# at most four moved registers, so that its slew and delay stay near what was measured.
# A net that drives tree buffers is no candidate, because its far end carries a branch's slew, over
# sign-off's 60 ps for a register's clock pin at TT.
# REGISTER_PINS and MEANS come from ::clock_arrival::measure. Returns the number moved.
proc ::move_port_registers {register_pins means limit_ps tag} {
    set taken {}
    set ps 1e-12
    set block [ord::get_db_block]
    set on_port [port_registers]
    set leaves {}
    foreach net [$block getNets] {
        if {![is_core_leaf $net]} continue
        set xs {}
        set ys {}
        set branch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [drives_tree [$iterm getInst]]} { set branch 1 }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {$branch} continue
        lappend leaves [list $net [dict get [clock_net_arrival $net] core_clk] \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
    # The registers farthest off the mean choose first, so that the few slots on the nets nearest
    # the mean go to those that need them most.
    set far {}
    dict for {pin corners} $register_pins {
        if {![dict exists $on_port [get_full_name [$pin instance]]]} continue
        set off 0.0
        dict for {corner latency} $corners {
            set off [expr {max($off, abs($latency - [dict get $means $corner]))}]
        }
        if {$off > $limit_ps * $ps} { lappend far [list $off $pin $corners] }
    }
    set moved 0
    foreach entry [lsort -real -decreasing -index 0 $far] {
        lassign $entry off pin corners
        set inst_name [get_full_name [$pin instance]]
        set inst [sta::sta_to_db_inst [$pin instance]]
        set clock_pin [$inst findITerm CLK]
        set old_net [$clock_pin getNet]
        if {![is_core_leaf $old_net]} {
            puts [format "%s: %s is %.1f ps off the mean behind a clock gate, left as it is" $tag $inst_name [expr {$off / $ps}]]
            continue
        }
        set old_arrival [dict get [clock_net_arrival $old_net] core_clk]
        lassign [$inst getLocation] x y
        set best [list $off $old_net]
        foreach leaf $leaves {
            lassign $leaf net arrival x0 y0 x1 y1
            set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
            if {$distance > 30 * [$block getDbUnitsPerMicron]} continue
            if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} continue
            set new_off 0.0
            dict for {corner latency} $corners {
                set estimate [expr {$latency - [dict get $old_arrival $corner] + [dict get $arrival $corner]}]
                set new_off [expr {max($new_off, abs($estimate - [dict get $means $corner]))}]
            }
            if {$new_off < [lindex $best 0]} { set best [list $new_off $net] }
        }
        lassign $best new_off new_net
        if {$new_net eq $old_net} {
            puts [format "%s: %s is %.1f ps off the mean and no leaf nearby is better" $tag $inst_name [expr {$off / $ps}]]
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $new_net
        dict incr taken [$new_net getName]
        incr moved
        puts [format "%s: %s moved from %s to %s, %.1f ps off the mean, about %.1f ps after" $tag $inst_name \
            [$old_net getName] [$new_net getName] [expr {$off / $ps}] [expr {$new_off / $ps}]]
    }
    return $moved
}
