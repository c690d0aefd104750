# katydid_pcu, fast speed grade, scan shift mode (ps, fF)

# Shift clocks
# The tester drives both clock pins at 100 MHz while shifting. No chain crosses between them.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_tod -period 10000 [get_ports clk_tod]
set_clock_uncertainty -setup 28 [get_clocks clk_tod]
set_clock_uncertainty -hold 10 [get_clocks clk_tod]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every flop loads its scan input and every clock gate is held open while shifting.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains: 0 to 18 on clk_core, 19 on clk_tod
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$tod_outside -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$tod_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$tod_outside -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$tod_outside -min 0 [get_ports {scan_out[19]}]

# Functional ports at the shift clock
set_input_delay {*}$core_outside -max 4000 [get_ports chg_*]
set_input_delay {*}$core_outside -min 0 [get_ports chg_*]
set_output_delay {*}$core_outside -max 4000 [get_ports dec_*]
set_output_delay {*}$core_outside -min 0 [get_ports dec_*]
set_input_delay {*}$tod_outside -max 4000 [get_ports tod_count*]
set_input_delay {*}$tod_outside -min 0 [get_ports tod_count*]

# Resets
# Both reset pins are asynchronous and enter two-flop synchronizers, in this mode as in the functional
# one. The bound keeps the pin to the first stage within one core cycle, and the first stage's own
# settling makes a hold check meaningless.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_core_n rst_tod_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tod_n}]

# Time-of-day crossing
# The functional crossing stays bounded as in the functional mode. While shifting, its capture
# registers load their scan inputs, so there is no hold relation across it.
set tod_launch [get_cells {u_tod_cross.held_*}]
set_max_delay 833 -ignore_clock_latency -from $tod_launch -to [get_clocks clk_core]
set_false_path -hold -from $tod_launch -to [get_clocks clk_core]
