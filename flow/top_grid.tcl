# Top power grid: the slice grid in the top's own area, M7 straps that land on
# the slices' M6 pins, and an M8/M9 mesh for the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
define_pdn_grid -name core -voltage_domains CORE -pins $cfg(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $cfg(m7_pitch) -offset $cfg(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $cfg(m8_width) -pitch $cfg(m8_pitch) \
  -offset $cfg(m8_offset) -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $cfg(m9_width) -pitch $cfg(m9_pitch) \
  -offset $cfg(m9_offset) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts of the upper vias are spread to the deck's spacing, which the default
# arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
# The mesh vias fill every crossing. Capped at 6 x 6 cuts, they were 30% of
# the top's drop, in series with the current of every slice pin.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $cfg(macro_halo) $cfg(macro_halo) $cfg(macro_halo) $cfg(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

# Slices
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $cfg(slice_master) \
  -halo [list $cfg(macro_halo) $cfg(macro_halo) $cfg(macro_halo) $cfg(macro_halo)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
