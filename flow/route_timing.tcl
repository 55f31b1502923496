# SUPPLIES
# Buffers and diodes that repair added at this stage are not on the supply nets yet.
global_connect

# TIMING BY CORNER
set lines {}
foreach corner {slow fast} {
    lappend lines [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
}
lappend lines [format "CELLS %d standard cells without taps, %.1f um2 with macros" \
    $cells [expr {[rsz::design_area] * 1e12}]]
puts [join $lines \n]
set file [open [file join $::env(REPORTS_DIR) 5_global_route_timing.rpt] w]
puts $file [join $lines \n]
close $file

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
