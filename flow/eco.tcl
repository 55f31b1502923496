# Run by make eco through ORFS's run target, on the filled database of the route stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
proc extracted_timing {stage} {
    set spef [file join $::env(RESULTS_DIR) 5_4_eco_$stage.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "ECO %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    puts [join $lines \n]
    return $lines
}
set report [extracted_timing before]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Pins, places and masters of every signal net, to find the nets that the repair touches.
proc net_signature {net} {
    set items {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend items [list PIN [$bterm getName]]
    }
    return [lsort $items]
}
array unset ::signature
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set ::signature([$net getName]) [net_signature $net]
}

# REPAIR
# Fillers go first so that new and resized cells find room. Only the setup and hold misses that
# extraction shows are repaired; the margins match the clock-tree stage.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# The wires of every net whose pins changed, moved or were resized are removed, so that the
# routers route those nets again and keep the rest.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists ::signature($name)] && $::signature($name) eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

lappend report {*}[extracted_timing after]
set file [open [file join $::env(REPORTS_DIR) 5_4_eco.rpt] w]
puts $file [join $report \n]
close $file
write_db [file join $::env(RESULTS_DIR) 5_route.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_route.sdc]
puts "eco: done"
