# Mapping of an ECO patch onto the spare cell kinds, run by the PATCH_MAP command of tools/tools.mk

set_thread_count $env(PATCH_THREADS)
foreach liberty $env(PATCH_LIBERTY) {
  read_liberty $liberty
}

# Spare kinds only
# Tie cells are barred too, so a patch that needs a constant fails to map.
set_dont_use *
unset_dont_use $env(PATCH_CELLS)

# An output that equals an input becomes a plain rewire, not a spare buffer.
set_port_buffer -none

read_rtl -top $env(PATCH_TOP) $env(PATCH_RTL)
synthesize
report_cell_usage
write_netlist $env(PATCH_NETLIST)
