# Layout settings for both levels, by stage

# Platform
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lef_dir [file join $platform_dir lef]
set lib_dir [file join $platform_dir lib NLDM]
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set vt_tags {L R SL}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram_256x128}

# Cells that repair may never add: the platform's weak and tiny cells, scan
# flops and clock gates (only the scan swap and the RTL place those), and
# DFFHQx4, which has no scan twin. SLVT is capped at 28% of the cells, and
# the placer's own sizing took half the cells there, so it stays barred until
# timing closure spends it by hand.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Threshold flavour of the gate and driver that hold each scan output low
# outside shift; the fast speed grade takes LVT
set scan_gate_vt R

# Scan flops by the plain flop they replace
set scan_swap_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Slice: outline
set pcu_slice(utilization) 0.51
set pcu_slice(utilization_band) {0.49 0.53}
# The final revision's 18 terms in the same outline
set pcu_slice(utilization_band_final) {0.50 0.57}
# The fast speed grade's netlist for 833 ps, with its placement repair
set pcu_slice(utilization_band_fast) {0.50 0.60}
# Placement repair grew the cell area by 1.057 in every run so far
set pcu_slice(repair_growth) 1.05
# The outline is frozen with the RTL (commit 34136b0): the floorplan takes
# it from here and no longer sizes it from the cell area. The utilization
# and growth figures above only document how it was first found.
set pcu_slice(die_size) {89.856 98.280}
set pcu_slice(core_box) {1.080 1.080 88.776 97.200}
set pcu_slice(core_margin) 1.08
set pcu_slice(snap) {0.432 0.54}

# Slice: macros
set pcu_slice(decision_master) fakeram_256x64
set pcu_slice(parameter_master) fakeram7_64x256
set pcu_slice(lookup_width) 12.0
set pcu_slice(enumerator_width) 6.0
set pcu_slice(macro_halo) 1.0
set pcu_slice(edge_fill) 6.0
set pcu_slice(pin_room_width) 3.0
set pcu_slice(pin_room_density) 40

# Stacked SRAMs stand apart by this much (M4 pitches), because a wire on the
# lowest read pin of the upper one came too near the obstruction of the lower.
set pcu_slice(sram_stack_gap) 0.24

# Slice: pins, rows, grid
set pcu_slice(pin_edge) right
set pcu_slice(pin_layers) {M4 M6}
set pcu_slice(pin_start) 2.0

# Pins take every track: on every second one the port group no longer fits
# under the SRAM stack of an outline at 51%.
set pcu_slice(pin_pitch_tracks) 1
set pcu_slice(pin_strap_share) 0.2
set pcu_slice(tap_distance) 25
set pcu_slice(signal_layers) M2-M6
set pcu_slice(clock_layers) M4-M6
set pcu_slice(supply_pin_layer) M6

# Slice: scan chains, one list of scan_in bits per clock port
set pcu_slice(scan_chains) {clk_core {0 1 2 3}}

# Placement, both levels
set port_buffer BUFx2_ASAP7_75t_L

# Slice: placement
set pcu_slice(place_density) 0.62
set pcu_slice(setup_margin) 0
set pcu_slice(scan_en_fanout) 64

# Top: slots and notch. Slot origins snap down, so channels of at most 10 um
# come out at 9.792 um across and 9.816 um up.
set katydid_pcu(channel) 10.0
set katydid_pcu(edge_margin) 2.88
set katydid_pcu(core_margin) 2.16
set katydid_pcu(notch_step) 5.4
set katydid_pcu(slice_master) pcu_slice
# Frozen outline: the bounding box and the northeast notch cut from it. The
# slots are still derived from the slice's size and the channels, and the
# floorplan stops if they no longer give exactly this outline.
set katydid_pcu(die_size) {294.912 212.136}
set katydid_pcu(notch_size) {92.736 105.576}
# Core bounding box after initialize_floorplan snaps it to whole sites and rows
set katydid_pcu(core_box) {2.160 2.160 292.734 209.790}
set katydid_pcu(slice_slots) {
  0 {0 1 R0}
  1 {1 1 R0}
  2 {0 0 R0}
  3 {2 0 MY}
}

# Top: macros
set katydid_pcu(book_master) fakeram_256x128
set katydid_pcu(template_master) fakeram_256x64
set katydid_pcu(macro_halo) 1.0
set katydid_pcu(edge_fill) 6.0
set katydid_pcu(formatter_width) 24.0
set katydid_pcu(pin_room_width) 3.0
set katydid_pcu(pin_room_density) 40

# Top: pins, rows, grid
set katydid_pcu(pin_layers_horizontal) {M4 M6}
set katydid_pcu(pin_layers_vertical) {M5}
set katydid_pcu(dec_pin_reach) 40.0
set katydid_pcu(tap_distance) 25
set katydid_pcu(signal_layers) M2-M7
set katydid_pcu(clock_layers) M4-M7
set katydid_pcu(supply_pin_layer) M9
set katydid_pcu(bump_pitch) 50.0

# M8 and M9 mesh. Sign-off gives both layers 0.4 ohm a square, and the bumps
# (16 um pads, 50 um pitch for each rail) feed M9 alone.
#
# M8 follows the rows of slice supply pins at their 5.4 um pitch, 1.7 um wide
# so that a VDD and a VSS strap keep the 1 um that wide metal needs. A pin's
# current climbs M7 from the pin to its rail's strap, and 0.1 um more of that
# climb raised a slice's drop by 0.15 to 0.5 mV. The phase leaves VSS straps
# 0.068 um and VDD straps 0.26 um from their pins in the south slices, whose
# VSS bumps lie the farther from the pins. The north slices sit 20 pitches and
# 0.096 um higher, so both rails stand 0.164 um clear there.
set katydid_pcu(m8_width) 1.7
set katydid_pcu(m8_pitch) 5.4
set katydid_pcu(m8_offset) 1.251

# M9 is laid at an eighth of the bump column step (49.824 um), so that every
# pad lands on two straps of its rail, and every slice middle has its VSS
# strap 1.557 um to the west and its VDD strap 1.557 um to the east.
set katydid_pcu(m9_width) 2.0
set katydid_pcu(m9_pitch) 6.228
set katydid_pcu(m9_offset) 3.609

# M7 straps land on the slices' M6 pins. Sign-off draws a slice's current from
# the middle of each pin, and 6 um of a 0.288 um pin there dropped 11 mV, so
# the M7 pitch is a ninth of the slot step (99.648 um) and a VSS and VDD pair
# stands 0.4 um either side of the middle of every slice.
set katydid_pcu(m7_pitch) 11.072
set katydid_pcu(m7_offset) 0.96

# Top: scan chains
set katydid_pcu(scan_chains) {clk_core {16 17 18} clk_tod {19}}

# Top: placement
set katydid_pcu(place_density) 0.60
set katydid_pcu(setup_margin) 0
set katydid_pcu(scan_en_fanout) 64
set katydid_pcu(utilization_band) {0.0 0.40}
set katydid_pcu(route_adjustment) 0.25

# Clock tree, both levels. Sign-off holds the clock pins to 60 ps of slew at
# TT and the port registers to 30 ps of the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 50
set clock_max_skew 25

# Repair after the tree. The platform bars the HB delay cells with its tiny
# cells, and hold repair gets them back, because one delay cell there saves two
# or three buffers on the SRAM inputs and port registers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set pcu_slice(hold_margin) 0
set pcu_slice(cts_setup_margin) 10
set katydid_pcu(hold_margin) 5
set katydid_pcu(cts_setup_margin) 10

# Routing, both levels
set pcu_slice(route_adjustment) 0.25
set pcu_slice(route_setup_margin) 5
set katydid_pcu(route_setup_margin) 5

# Routed ECO. The top's time-of-day input registers met hold by 5 ps on
# routed estimates and missed by 2 ps at sign-off.
set pcu_slice(eco_hold_margin) 0
set katydid_pcu(eco_hold_margin) 5
# Fillers come in every threshold flavour, because a gap takes the implant of
# its neighbours.
set filler_cells {}
foreach vt {L R SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${base}_ASAP7_75t_$vt
  }
}
