# LIBRARIES
# The ECO adds SLVT, which the frozen flow holds back, to the cells that it may use
proc eco_add_slvt {} {
  global platform_dir cell_lefs cell_libs corner dont_use_cells
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach group {AO_SLVT_CORNER_nldm_211120.lib.gz INVBUF_SLVT_CORNER_nldm_220122.lib.gz
                 OA_SLVT_CORNER_nldm_211120.lib.gz SIMPLE_SLVT_CORNER_nldm_211120.lib.gz
                 SEQ_SLVT_CORNER_nldm_220123.lib} {
    lappend cell_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list CORNER $corner] $group]
  }
  set dont_use_cells [lsearch -all -inline -not -exact $dont_use_cells *_SL]
}

# LIMITS
set eco_period_ps 1086
set eco_changed_percent 4.0        ;# added, removed, resized or swapped, of the level's instances
set eco_moved_percent 2.0          ;# start cells at a new place or orientation
set eco_slvt_percent 32.0          ;# SLVT cells of the level's instances

# ROUNDS
# Each round repairs at the slow corner, legalizes and routes incrementally. Hold repair runs only
# in rounds that route anyway, since its buffers need wires.
set eco_rounds {swap size buffer clock}
set eco_round_setup_passes 10
set eco_round_setup_tns 10         ;# share of violating endpoints worked on, percent
# The rounds' own extraction read +0.5 ps at SS where sign-off read -0.1 ps on an input port path
# (slice_id[1] into u_egress.send_header[11], slice_eco16), so the rounds repair to a margin
set eco_round_setup_margin 3.0     ;# ps
set eco_hold_rounds {size buffer}
set eco_round_hold_margin 6        ;# ps, as after the tree
set eco_round_hold_buffer_percent 1
set eco_known_risk_levels {rdc_slice}
