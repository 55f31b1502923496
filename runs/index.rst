Runs
====

One row per run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the uncertainties of the specification, from the flow's own reports unless the record says otherwise. Figures that involve the SRAM macros rest on their typical-only abstract views and are estimates.

====================  ==================  =======  =======  =========  ========  ======  ============  ======================================
Record                Stage reached       WNS, ps  TNS, ps  Hold, ps   Overflow  DRC     Cells         Note
====================  ==================  =======  =======  =========  ========  ======  ============  ======================================
floorplan_sizing      floorplan                                                          57,102 synth  L sized from the synthesized area
place_constraints     detailed place      -136.6   -9,270   -15.6 (1)                    65,116 inst.  constraint and supply faults fixed
place_convergence     global place                                     0.19                            routability loop turned off
place_timing          detailed place      -6.9     -55.0    -15.7 (1)                    59,117        RTL fixes in merge and peak
clock_tree_sram_taps  clock tree          -23.9    -154.5   +12.8                                      placement of place_constraints (2)
ci_notch_rail         detailed place      -8.8     -68.8    -15.8 (1)                    59,141        rail below the notch kept
macro_pin_tracks      clock tree          -20.7    -28.8    +14.2                                      pins on tracks, chains stitched
route_first           global route        -40.1    -153.2   +11.0      0         n/a     65,363        detailed route stopped, DRT-0255 (2)
sram_clock_leads      clock tree          -20.7    -28.5    +14.4                                      every SRAM leads by 53.8 ps or more
lane_count            detailed place      -20.3    -64.2                                 51,864        six lanes: 51,864 against 59,141 cells
kernel_sum_stage      global route        +1.1     0        +14.9      0                 59,676        sum register; before it -61.6 ps
signoff_grt           detailed route (3)                                         9,658   60,096        whole sign-off on the global route
detailed_route        detailed route (3)                                         15,940  59,676        wider M5/M6 pitch, 7% fewer violations
register_names        synthesis                                                          50,485 synth  rtl check proves 9,513 of 9,513
signoff_final         GDS, sign-off       +14.0    0        -1.1       0 (4)     83      60,284        make signoff, clean checkout
reset_unknowns        reset simulation                                                                 unknown outputs traced, classed
ir_grid               sign-off ir (5)                                                                  drop 1.00/0.91% (estimate), was 4.61/2.68%
eco_stage             ECO trial           +14.0    0        -0.1                 (6)                   16 cells, 17 nets; router count unsolved
route_congestion      global route        +0.7     0        -11.3      0                               soft blockages; not in the flow
hold_margin           analysis                                                                         step to extraction per endpoint class
scan_enable_timing    early sign-off                                                                   four forms of the scan_en crossing
signoff_release       GDS, sign-off       +1.8     0        +6.2       0 (4)     0       46,884 logic  release 1.0: SIGNOFF OPEN, slew
slew_repair           detailed route                                   0 (4)     0       59,400 (4)    slew 25% inside at global route
signoff_closure       GDS, sign-off       +6.7     0        +7.5       0 (4)     0       46,884 logic  SIGNOFF PASS, 27 checks
eco_counter_clear     ECO, sign-off       +6.7     0        +7.5                 0 (7)   59,832        release 1.2: SIGNOFF PASS, 12 cells added
signoff_reset_mend    GDS, sign-off       +21.4    0        +7.0       0 (4)     0       47,216 logic  31fe209: SIGNOFF FAIL, clock-pin slew
signoff_reset_mend    GDS, sign-off       +14.0    0        +6.1       0 (4)     0       47,216 logic  release 1.3: SIGNOFF PASS, 28 checks
signoff_ack_mend      GDS, sign-off       +8.2     0        +3.1       0 (4)     0       47,142 logic  65e843b: SIGNOFF PASS, thin margins
signoff_ack_mend      GDS, sign-off       +11.2    0        +5.7       0 (4)     0       47,142 logic  release 1.4: SIGNOFF PASS, 28 checks
====================  ==================  =======  =======  =========  ========  ======  ============  ======================================

(1) before the clock tree, at the fast corner.
(2) the RTL of that placement predates the merge and peak timing changes, which keep the function.
(3) not finished: the router's own count when it was stopped.
(4) global route of the same run. Timing of this row is sign-off's, setup at SS and hold at FF.
(5) the grid rebuilt over the final database of signoff_final, with sign-off's ir check alone.
(6) stopped at 848,871 violations, 30% into the router's first pass.
(7) sign-off's routing check at b38d92c, after three routing rounds; the first run of the ECO (053e395) left 8 corner spacings that the router counted as 0.
