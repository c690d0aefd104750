# Slice views for the top: abstract LEF and a slow-corner timing model

source [file join [file dirname [info script]] load.tcl]

read_timing_libraries SS
read_db [file join $results_dir 3_place.odb]

# A driving cell on clk_core would be counted into every arc of the model
set ::sdc_without_drivers 1
setup_timing
estimate_parasitics -placement

write_timing_model -library_name pcu_slice_ss [file join $results_dir pcu_slice.lib]
write_abstract_lef -bloat_occupied_layers [file join $results_dir pcu_slice.lef]
