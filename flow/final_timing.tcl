# TIMING BY CORNER
# The stock report reads the extracted parasitics once for every corner. They are read again
# for each corner, which is how sign-off reads them.
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set lines {}
foreach corner {slow fast} {
    lappend lines [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
puts [join $lines \n]
set file [open [file join $::env(REPORTS_DIR) 6_final_timing.rpt] w]
puts $file [join $lines \n]
close $file
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
