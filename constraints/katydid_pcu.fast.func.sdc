# katydid_pcu, fast speed grade, functional mode (ps, fF)

# Core clock
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Time-of-day clock, asynchronous to clk_core
create_clock -name clk_tod -period 6206 [get_ports clk_tod]
set_clock_uncertainty -setup 28 [get_clocks clk_tod]
set_clock_uncertainty -hold 10 [get_clocks clk_tod]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Drivers and loads
if {!([info exists ::sdc_without_drivers] && $::sdc_without_drivers)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set tod_outside [at_mean_arrival clk_tod]

# Change bus from the feed decoder
set_input_delay {*}$core_outside -max 380 [get_ports chg_*]
set_input_delay {*}$core_outside -min 0 [get_ports chg_*]

# Decision bus to the risk gate
set_output_delay {*}$core_outside -max 330 [get_ports dec_*]
set_output_delay {*}$core_outside -min 0 [get_ports dec_*]

# Time-of-day count
set_input_delay {*}$tod_outside -max 3100 [get_ports tod_count*]
set_input_delay {*}$tod_outside -min 0 [get_ports tod_count*]

# Scan ports: chains 0 to 18 run on clk_core and chain 19 on clk_tod.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 416 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 416 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$tod_outside -max 3100 [get_ports {scan_in[19]}]
set_input_delay {*}$tod_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$tod_outside -max 3100 [get_ports {scan_out[19]}]
set_output_delay {*}$tod_outside -min 0 [get_ports {scan_out[19]}]

# Resets
# Both reset pins are asynchronous and enter two-flop synchronizers. The bound keeps the pin to the
# first stage within one core cycle, and the first stage's own settling makes a hold check meaningless.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_tod_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tod_n}]

# Time-of-day crossing
# The held word, its toggle and its valid bit are launched by clk_tod and captured by clk_core. The
# core takes the word two synchronizer stages after the toggle changes, so a bound of one core cycle
# keeps every bit settled before it is used, and there is no hold relation between the two clocks.
set tod_launch [get_cells {u_tod_cross.held_*}]
set_max_delay 833 -ignore_clock_latency -from $tod_launch -to [get_clocks clk_core]
set_false_path -hold -from $tod_launch -to [get_clocks clk_core]
