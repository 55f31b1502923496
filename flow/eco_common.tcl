# Procedures shared by the ECO stage's two sessions: flow/eco.tcl, which reads the timing and
# decides the changes, and flow/eco_route.tcl, which makes them on the route stage's database.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]

set ::report_lines {}

proc note {line} {
    puts $line
    lappend ::report_lines $line
}

proc write_report {} {
    set file [open [file join $::env(REPORTS_DIR) 5_4_eco.rpt] w]
    puts $file [join $::report_lines \n]
    close $file
}

# worst_slack can keep a figure from before replace_cell; a path search reads afresh.
proc fresh_worst_slack {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
        -sort_by_slack] 0]
    return [get_property $path slack]
}

# Extracts the wires, reads them at both corners and notes the timing, slew and capacitance.
proc extracted_timing {stage} {
    set spef [file join $::env(RESULTS_DIR) 5_4_eco_$stage.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach corner {slow fast} {
        note [format "eco: %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner [fresh_worst_slack max $corner] [total_negative_slack -corner $corner -max] \
            [fresh_worst_slack min $corner] [total_negative_slack -corner $corner -min]]
    }
    note [format "eco: %s: %d slew and %d capacitance misses" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc count_markers {report} {
    if {![file exists $report]} {
        return -1
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Pins, places and footprints of a net, to find the nets that the ECO touches. A cell swapped for
# its twin of another threshold voltage keeps its footprint, and its nets keep their wires.
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
            [master_footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend items [list PIN [$bterm getName]]
    }
    return [lsort $items]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# Clock latencies after the tree, as the tree stage measured them, and the flow's extra hold
# margins: the scan inputs and the store data registers carry margins for the step to extracted
# parasitics, which this stage already has.
proc eco_constraints {} {
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(CLOCK_TREE_SDC)]
    set core_arrival [at_mean_arrival core_clk]
    set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_clock_uncertainty -hold 8 [get_pins {u_store.store_data*/CLK}]
}
