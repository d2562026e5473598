# STANDARD CELL GRID
# M1 and M2 rails under the rows, M5 straps that also form the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_strap_width -spacing $pdn_strap_spacing \
  -pitch $pdn_strap_pitch -offset $pdn_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The SRAM supply pins are M4 bars across the macro, joined to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -cells $macro_names
add_pdn_connect -grid sram -layers {M4 M5}
