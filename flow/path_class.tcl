# Classes of timing paths in the speed-grade plan of the specification, by
# start, end and the pins that a path passes. Shared by the flow's threshold
# choice and by scripts/path_classes.tcl.

# The class of a path, from its start, its end and the instances it passes.
# The first rule that matches wins.
proc path_class {start end through} {
  # Ports have no pin part; a slice's own ports appear at the top as u_sliceN/PORT.
  set slice_port {^(dsp_|snp_rsp_|snp_req_|ans_|rst_core_n)[^/]*$}
  if {[regexp {^chg_} $start]} { return change_bus_input }
  if {[regexp {^dec_} $end]} { return decision_output }
  if {[regexp {u_tod_cross/held_|u_tod_cross\.held_} $start]} { return tod_crossing }
  if {[regexp {^(scan_in|scan_out)} $start] || [regexp {^scan_out} $end]} { return scan_ports }
  if {[regexp $slice_port $start] || [regexp $slice_port $end]} { return slice_boundary }
  # In the flat design a path that starts in a slice and ends outside it, or the reverse, crosses the
  # boundary.
  set start_slice [regexp -inline {^u_slice[0-3]/} $start]
  set end_slice [regexp -inline {^u_slice[0-3]/} $end]
  if {$start_slice ne $end_slice} { return slice_boundary }
  # A macro's read path starts at its data output.
  if {[regexp {u_macro/rd_out} $start] && [regexp {u_ram|u_param_ram} $start]} { return sram_read }
  if {[regexp {u_merge|u_formatter} $through]} { return merge_to_decision }
  if {[regexp {u_enumerator.*s2_product} $end]} { return multiply_stage }
  if {[regexp {u_enumerator.*s3_} $end]} { return sum_stage }
  if {[regexp {u_macro/rd_out} $start]} { return sram_read }
  # The lookup's grant and address steering to the four decision macros, the sweep's address to the
  # parameter macro, and the top's own macro inputs
  set macro_input {/(addr_in|ce_in|we_in|w_mask_in|wd_in)}
  if {[regexp {g_decision\[[0-3]\]\.u_ram} $end] && [regexp $macro_input $end]} { return grant_to_decision_srams }
  if {[regexp {(^|/)dsp_data_q} $start] && [regexp {u_port\.} $end]} { return grant_to_decision_srams }
  if {[regexp {u_param_ram} $end] && [regexp $macro_input $end]} { return parameter_sram_inputs }
  if {[regexp {u_book|u_template} $end] && [regexp $macro_input $end]} { return top_sram_inputs }
  if {[regexp {u_enumerator} $start] || [regexp {u_enumerator} $end]} { return enumerator_other }
  if {[regexp {(^|/)dsp_data_q|(^|/)dsp_} $start] && [regexp {u_state\.} $end]} { return version_read_bump }
  if {[regexp {u_sweep|u_state\.pending|u_buffer} $start] || [regexp {u_sweep|u_state\.pending} $end]} {
    return refresh_pick
  }
  return other
}
