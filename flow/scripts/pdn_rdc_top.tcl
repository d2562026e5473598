# STANDARD CELL GRID
# Rails and M5 straps feed the strips and channels, and M8 and M9 carry power over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_strap_width -spacing $pdn_strap_spacing \
  -pitch $pdn_strap_pitch -offset $pdn_strap_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_upper_width -spacing $pdn_upper_spacing \
  -pitch $pdn_upper_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $pdn_upper_width -spacing $pdn_upper_spacing \
  -pitch $pdn_upper_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias pass V6, whose default arrays break the spacing rule
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice's M5 supply pins are reached from the M8 straps through stacked vias
define_pdn_grid -name slice -voltage_domains CORE -macro -orient {R0 MX} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -cells rdc_slice
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078
# With a pitch set, each slice gets M8 pairs of its own from its lower edge, which pdngen then keeps the
# die's straps off, so that both rows of slices see the same pairs at their edges and centre lines
if {$pdn_slice_pitch ne ""} {
  add_pdn_stripe -grid slice -layer M8 -width $pdn_upper_width -spacing $pdn_upper_spacing \
    -pitch $pdn_slice_pitch -offset $pdn_slice_offset
  add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114
}
