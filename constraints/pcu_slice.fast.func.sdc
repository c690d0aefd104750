# pcu_slice, fast speed grade, functional mode (ps, fF)

# Core clock
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Drivers and loads
# The partition's timing views are written with sdc_without_drivers set, because a driving cell on
# clk_core would be counted into every arc of the view.
if {!([info exists ::sdc_without_drivers] && $::sdc_without_drivers)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Dispatch, snapshot response and the registered reset from the top
set core_inputs [get_ports {dsp_* snp_rsp_* rst_core_n}]
set_input_delay {*}$core_outside -max 416 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Answer and snapshot request to the top
set core_outputs [get_ports {ans_* snp_req_*}]
set_output_delay {*}$core_outside -max 416 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan ports
set_input_delay {*}$core_outside -max 416 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 416 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
