# Timing of a placed database at each corner, with the committed constraints as the flow reads
# them: run through ORFS's run target with REPORT_ODB set.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(PROJECT_DIR)/constraints/albion_hsu.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
    set wns [worst_slack -corner $corner -max]
    set tns [total_negative_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts [format "CORNER %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $wns $tns $hold]
}

# WORST PATHS
# The twenty worst endpoints, then the worst path in full.
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1

# THRESHOLD MIX
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [$inst isBlock]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts $vt
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {vt count} $counts {
    puts [format "VT %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
