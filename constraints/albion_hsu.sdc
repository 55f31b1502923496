# Times in ps, loads in fF.

# MODE
# Sign-off names the mode. The flow reads this file with none and then leaves scan_en free,
# so that the shift paths are timed at the functional period and get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "albion_hsu.sdc: unknown mode $mode"
}

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000.0 : 889.0}]
set cfg_period 10000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM models have a typical view only, so their delays get twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# TEST MODE
# scan_en is 0 in functional operation. In shift mode it stays free, so that its own paths to
# the scan flops and the clock gates' test enables are timed at the shift clock, together with
# the shift paths.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

set link_ports [get_ports {link*_valid link*_first link*_data[*]}]
set seed_ports [get_ports {seed_valid[*] seed_data[*] seed_last}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# links and seeds
if {$mode eq "shift"} {
    set link_delay [expr {0.4 * $core_period}]
    set seed_delay [expr {0.4 * $core_period}]
} else {
    set link_delay 355
    set seed_delay 310
}
set_input_delay {*}$core -min 0 $link_ports
set_input_delay {*}$core -max $link_delay $link_ports
set_output_delay {*}$core -min 0 $seed_ports
set_output_delay {*}$core -max $seed_delay $seed_ports

# register port
set_input_delay {*}$cfg -min 0 $reg_inputs
set_input_delay {*}$cfg -max 5500 $reg_inputs
set_output_delay {*}$cfg -min 0 $reg_outputs
set_output_delay {*}$cfg -max 5500 $reg_outputs

# scan, chains 0 to 6 on core_clk and chain 7 on cfg_clk
set core_scan_delay [expr {0.4 * $core_period}]
set cfg_scan_delay [expr {0.4 * $cfg_period}]
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$core -max $core_scan_delay $core_scan_inputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$core -max $core_scan_delay $core_scan_outputs
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg -max $cfg_scan_delay [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -max $cfg_scan_delay [get_ports {scan_out[7]}]

# scan_en reaches the scan flops and clock gates of both domains. It only changes with the
# clocks at the shift rate, so the flow takes its budget at the 100 MHz shift period.
set shift_period 10000.0
set scan_enable_delay [expr {$mode eq "func" ? $core_scan_delay : 0.4 * $shift_period}]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$cfg -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg -max $cfg_scan_delay -add_delay [get_ports scan_en]
# Each clock's hold budget applies to its own domain's pins. Taken against the other domain, the
# budget that counts from one clock's mean arrival would be read against the other's tree, which
# is 240 ps shorter for cfg_clk. Setup stays timed across: both clocks shift at 10 ns.
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
# The flow times the core clock at the functional period, where a scan_en path would get
# 889 ps and steer placement and repair. Its bound is the shift period instead, which is
# where sign-off times it (shift mode). The hold check stays.
if {$mode eq "flow"} {
    set_max_delay $shift_period -from [get_ports scan_en]
}

# FLOW HOLD MARGIN
# The step from the flow's estimated wires to extracted ones cost up to 14 ps of hold at the fast
# corner, which the flow's margin covers, except on paths from the scan inputs and at the store
# data registers, where it cost up to 21 ps (runs/hold_margin.rst). The flow asks 10 ps more of
# those. Sign-off reads none of this.
if {$mode eq "flow"} {
    set_input_delay {*}$core -min -10 $core_scan_inputs
    set_clock_uncertainty -hold 18 [get_pins {u_store.store_data*/CLK}]
}

# RESETS
# Both reset inputs are asynchronous and enter through their own two-flop synchronizers.
# The bound keeps the first stage within one core period of the pin.
set_max_delay -ignore_clock_latency 889 -from [get_ports {core_rst_n cfg_rst_n}]
# Hold means nothing on an asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# Only the register handshake crosses between the clocks. Each crossing below is bounded to one
# core period, so that it settles well inside the synchronizer's two edges, and has no hold check
# because the receiving side never samples it in the edge that it changes. The bounds name the
# data pins, so that scan_en, whose budget counts from the core clock, keeps its own timing at
# the scan-enable pins of these registers.

# request, into its core-side synchronizer
set request_sync [get_pins {u_regs.request_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency 889 -from [get_clocks cfg_clk] -to $request_sync
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync

# write flag, address and write data, held by the configuration side from before the request
# rises until the acknowledge has fallen, and taken by the core on the synchronized request
set request_fields [get_pins {u_regs.core_write_q*/D u_regs.core_address_q*/D u_regs.core_data_q*/D}]
set_max_delay -ignore_clock_latency 889 -from [get_clocks cfg_clk] -to $request_fields
set_false_path -hold -from [get_clocks cfg_clk] -to $request_fields

# acknowledge, into its configuration-side synchronizer
set acknowledge_sync [get_pins {u_regs.acknowledge_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency 889 -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# core reset flag, into its configuration-side synchronizer
set reset_flag_sync [get_pins {u_regs.reset_flag_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency 889 -from [get_clocks core_clk] -to $reset_flag_sync
set_false_path -hold -from [get_clocks core_clk] -to $reset_flag_sync

# read data, held by the core while the acknowledge is high and captured on the synchronized one
set read_hold [get_pins {u_regs.read_data_q*/D}]
set_max_delay -ignore_clock_latency 889 -from [get_clocks core_clk] -to $read_hold
set_false_path -hold -from [get_clocks core_clk] -to $read_hold
