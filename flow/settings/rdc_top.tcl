# SYNTHESIS
set synth_top rdc_top
set synth_blackboxes {rdc_slice {PENDING_ENTRIES}}   ;# hardened blocks and their parameters
set synth_parameters {}
set synth_period_ps 1136

# HARDENED BLOCKS
# The slice's abstract from its own run
set slice_dir [file dirname $::env(LEVEL_DIR)]/rdc_slice
set block_lefs [list $slice_dir/views/rdc_slice.lef]
set block_libs [list $slice_dir/views/rdc_slice_SS.lib]

# FLOORPLAN
set floorplan_utilization 0.0       ;# no target: the slice array sets the size
set floorplan_max_aspect 2.5
set core_margin 5.4                 ;# north and south room for the scan and register pins
# Each strip is as wide as the vertical wires across its worst row need at 70% of the M3, M5 and
# M7 tracks, measured with scripts/strip_load.tcl on a global route that counts every M6 track
# (build-s5t: 2,294 wires and 51.0 um in the west strip, 2,076 wires and 46.2 um in the east strip).
# Earlier widths came from routes on which the router saw half of M6 over the slices (r15, r19).
set west_strip 52.0                 ;# port registers, ingress buffers, steer, register block
set east_strip 47.0                 ;# egress scheduler, selects, port registers
set slice_channel 12.0
set macro_halo 1.0
set pin_window 1.0
set register_pin_span 40.0          ;# um of the north edge east of the west strip for reg_ pins
set pin_layers {M4 M6 M5 M7}
set pin_sides {
  {*      ls_in_*  west}
  {*      rf_in_*  west}
  {*      ls_out_* east}
  {*      rf_out_* east}
  {*      reg_*    north}
  {*      clk      north}
  {*      rst_n    north}
  {*      scan_en  north}
  {*      scan_*   {north south}}
}
set route_top_layer M7
set tap_distance 25

# POWER GRID
set pdn_strap_width 0.12
set pdn_strap_spacing 0.072
set pdn_strap_pitch 5.4
set pdn_strap_offset 0.3
# Long straps on M8 and M9 need 1 um of spacing (M8.S.8, M9.S.8), and neither layer may be wider
# than 2 um (M8.W.5, M9.W.5)
set pdn_upper_spacing 1.0
set pdn_m9_width 2.0
set pdn_m9_pitch 6.0
set pdn_m9_offset 1.0
# The die's M8 straps in the strips and channels feed only the top's own cells
set pdn_m8_width 0.6
set pdn_m8_pitch 40.0               ;# strips and channels
set pdn_slice_m8_width 1.4
set pdn_slice_pairs 11              ;# M8 pairs over a slice, edges and centre line included
set pdn_strap_clearance 2.2         ;# um between straps of different pdngen patterns on M8
set pdn_split_pitch 0.128           ;# a V5 and V6 cut on every other M6 track over the slices
set pdn_core_split_pitch 0.256      ;# and on every fourth in the strips and channels
set pdn_centre_split_pitch 0.256    ;# and on every fourth over the straps of a slice's centre line
# Every M6 patch of the stacks blocks its own track and the two beside it, so with a cut on every
# other track no M6 wire passes under a slice strap, and the global route ended with 333 overflows
# once it counted that (b17t). Every pair is therefore thinned like the centre line, which leaves
# one track in four free under each strap.
set pdn_centre_thin_pairs 5         ;# pairs either side of the centre line thinned with it
# The plan gives no bump map, so the pads are taken as 16 um at 50 um on each net, VSS offset by
# half a pitch in both directions
set pdn_bump_pitch 50.0
set pdn_bump_pad 16.0

# SCAN
set scan_chains {clk {160 186} reg_clk {187 187}}
set scan_max_length 400
set scan_sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?\$}   ;# regular expression on flop names
set scan_stripe 8.0

# PLACEMENT
# At 0.70 the west strip's logic filled a block at 70% beside the centre channel and left the strip's
# north and south thirds empty (3,993 um2 of cells in 19,407 um2, build-grid7/base), and the global
# route overflowed at that block's east edge. At 0.40 it covers most of the strip's height.
set place_density 0.40
# Registers of the strip logic by name, for the fences of the floorplan's strip regions. An output
# register of a unit carries the name of the top-level net that it drives (slice_ls_flit), and a
# pattern must also match the suffix that synthesis gives a flop. Unfenced, the 630 port registers
# push_flit were drawn along their scan chains into the column channels and the east strip, and the
# link inputs missed setup by up to 383 ps at placement (h-top15, on b15s's interim views).
set place_fences {
  west_strip {u_ls_ingress.* u_rf_ingress.* u_steer.* u_register_block.* u_register_port.*
              push_flit* slice_ls_* slice_rf_* candidate_target* socket_full* ls_in_credit* rf_in_credit*
              ls_drop* rf_drop* slices_ready* node_id* request* response_* acknowledge* in_reset* reg_*}
  east_strip {u_egress_scheduler.* ls_out_* rf_out_* slice_grant* slice_sent*}
}
# The egress arbiter's registers, gathered with the logic that only they read into one block of the
# east strip after global placement, and clocked from one leaf tap. The credit pins' first stage
# stays at the pins.
set place_clusters {
  east_strip {u_egress_scheduler.ready_* u_egress_scheduler.credit_count* u_egress_scheduler.credit_stage2*
              u_egress_scheduler.granted* u_egress_scheduler.winner* u_egress_scheduler.g_output* slice_grant*}
}
# At 0.35 the block of 34.6 um a side, with the selects and repair buffers placed over it, held 43% of
# its area in cells between y = 210 and 240 um, and the detailed route left 1,935 of its 1,986
# markers there after 12 iterations, on M2 to M5 (b17u). At 0.20 the block is 45 um wide and about
# 47 um tall.
set place_cluster_density 0.20     ;# cell area over the cluster's block
set place_padding 1
# With every cell fenced off the slices the timing-driven round no longer stops with RSZ-2008, but
# it ended 11 ps worse and took 3 minutes longer, so the top is placed by wire length and repaired
# afterwards.
set place_timing_driven 0
set place_timing_overflow {30}     ;# overflow in percent at which timing weights are set
set place_keep_resize_below 0.0
set place_repair_tns 100           ;# share of violating endpoints that setup repair works on
set place_max_wire_length 300      ;# um between repeaters on the cross-block wires
# Planned channel repeaters on the cross-die nets (BUFx12f_ASAP7_75t_L in trial p2). With M6 short
# under the grid's via stacks the router took the trunks between them into the channels on M2 and M4,
# and global-route setup TNS went from -67.0 to -106.6 ns (build-clk/try2, build-clk/p2), so they
# stay out until M6 has its tracks over the slices
set place_channel_repeater {}
set place_channel_clearance 20.0   ;# um from a driver to the first channel that gets a repeater
set place_max_displacement {500 300}   ;# um that the legalizer may move a cell, east-west and north-south
set place_reset_driver {u_reset_sync.reset_n_sync*}   ;# synchronizer whose QN is the reset
set place_reset_leaf 16            ;# reset gates on a leaf buffer
set place_reset_branch 8           ;# leaf buffers on a branch buffer
# Routability-driven placement kept reverting to its snapshot here, with 17% of the tiles over
# capacity by its own estimate, so the top's congestion is judged at global route instead.
set place_routability 0
# With its own choice of 1024 bins a side the placer diverges between the slices, where 89% of the
# core is macro. Coarser bins of about 6 x 3 um converge.
set place_bins 128

# CLOCK TREE
set cts_wire_layer M5
set cts_trunk_buffer BUFx16f_ASAP7_75t_L
set cts_strip_inset 5.0            ;# um from the outer slices' halo to column 0's trunk buffer
# On global routes the trunk's stages of 200 to 450 um took up to 277 ps each and left the east
# strip 98 ps later than the west (build-s5t), so no stage is longer than this
set cts_trunk_stage 110.0          ;# um
# For a slice view without a tree, the insertion delay is the mean register clock arrival of a
# stock tree on the placed slice (run slice_cts_estimate)
set cts_slice_insertion_planned 327.4 ;# ps
set cts_leaf_root_buffer BUFx12f_ASAP7_75t_L
set cts_leaf_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_pad_buffer BUFx4_ASAP7_75t_L
set cts_pad_delay 25.0             ;# ps that one pad adds, from cts_trial
set cts_pad_rounds 6
set cts_port_skew_share 0.05       ;# of the period, the port registers' offset from the mean
set cts_repair_tns 30              ;# percent of violating endpoints that setup repair works on
set cts_hold_margin 10.0           ;# ps
# Hold is repaired with the signal wires estimated on M6. The platform's average wire is 1.6 times
# slower than M4 to M7, and the long link input wires that passed hold on it by 14 ps missed by
# 22 ps once routed (push_flit[62], build-top8).
set cts_hold_wire_layer M6
# Registers clocked ahead of the balance target (name pattern, ps). Both ingress request flags launch
# the worst paths of the global route, into the steer's clock gate enables and slice_rf_flit
# (-109.7 and -34.3 ps), and keep 138.6 and 93.6 ps of setup on their own inputs (build-top8).
# The other four flags were not moved, because rf_in's port register port_data_head launches into
# the same gate enable at about the same slack and may not leave the port skew limit, and because
# flags clocked 60 to 148 ps early needed hold buffers on their own outputs (build-top9/run1).
set cts_early_registers {u_rf_ingress.u_request.bypass* 100 u_ls_ingress.u_request.bypass* 60}
# Clock gate groups clocked after the balance target (name pattern, ps). The east port registers
# capture the 352-bit selects, whose worst paths come across the die from slice 0 (-100.9 ps at
# placement, b16t), and launch only into the link outputs, which kept 154.7 ps (rf_out) and
# 191.1 ps (ls_out) after the tree (h-top15). They spread over about 15 ps, so 30 ps keeps them
# inside the port skew limit of 56.8 ps from the mean.
set cts_late_groups {u_egress_scheduler.g_east* 30}
# Registers and clock gates kept on one leaf tap (group, name patterns). The steer's decision
# registers launch into its two clock gates' registers, which hung on another spine of the west
# strip, so the tree's derates on both branches below the strip run cost 58 ps on slice_rf_flit
# after the tree (h-top15 on b15s's interim views).
set cts_tap_groups {
  steer {u_steer.* candidate_target* u_ls_ingress.u_*.candidate_data_head* u_rf_ingress.u_*.candidate_data_head*
         u_ls_ingress.u_*.head_stored* u_rf_ingress.u_*.head_stored* slice_ls_valid* slice_rf_valid*}
}
# A port register whose clock comes more than this ahead of the mean gets pads of its own
set cts_port_register_lag 25.0     ;# ps

# GLOBAL ROUTE
# Over the slices M6 is the only free horizontal layer, and a slice row carries about 1,800 nets
# east across column 3. Signals stay on M2 to M7, because M8 and M9 carry power only. A trial that
# let signals take M8 (top_groute4) still overflowed, so the fix lies in the floorplan.
# Eight rounds against overflow left 78 to 131 single-track overflows on M6 in the rows where the
# steer's flit buses cross column 2 (b17u, b18a), which M7 jogs into the next rows could clear
set groute_iterations 24
set groute_m6_limit 0.70           ;# horizontal M6 use over a slice column
# The router used to count M6 at about half its tracks over the slices, with an M6 resource of
# 4,955,551 against 9,191,508 on M7 (top_groute4). The cause is its rule for layers above a macro's
# blocked layers, which the groute script now turns off for M6, so M6 overflow stops the stage like
# any other. M6 use over each column is still judged on the real tracks (DR10, above).
set groute_overflow_exempt {}
# The detailed route may start from single-track overflows, which it must clear. Once the tracks
# under the grid's stacks were taken out, the route ended with 333 with a cut on every other track
# (b17t) and 78 with every pair thinned (b17u), each one track over the capacity of a routing cell,
# most of them on one row of cells where the steer's flit buses cross slice 2 to slice 3. After the
# repair's incremental route b17u kept 8.
set groute_overflow_limit 10
# Over the slices no pin needs the upper tracks, so M6 and M7 keep all of them. M2 and M3 keep the
# common 0.25 and 0.15 for the pin access in the strips.
set groute_adjustments {M2 0.25 M3 0.15 M4 0.10 M5 0.10 M6 0.0 M7 0.0}
# In the centre channel between the slice rows, over the slice columns. With 0.9 on M2 the worst
# cross-die path went from -82.3 to +20.8 ps and overflow stayed 0 (build-top8's tree, routed in
# build-top8b/trial_channel).
set groute_channel_adjustments {M2 0.9}
# Resistance-aware layers for the most critical nets left the overflow as it was and gained 25 to
# 36 ps of setup and 32 to 60 ps of hold on the same trees (build-grid7/ra against base, p1w
# against p1g), for a few minutes more
set groute_critical_nets 10         ;# percent of nets given resistance-aware layers, 0 for none
# Setup and hold are repaired on the route's own parasitics, as after the tree
set groute_repair 1
set groute_repair_tns 100          ;# percent of violating endpoints
set groute_setup_margin 0.0        ;# ps
set groute_hold_margin 10.0        ;# ps
# b18a's second round mended the first round's -35.9 ps of hold at FF with 3,295 buffers in about
# 2 h 40 min and left setup at -105.8 ps against -79.3 ps after the first (r45)
set groute_repair_rounds 1         ;# repair and incremental route, each round on the last one's route
set groute_repair_congestion_limit 80   ;# first-route overflow above which the incremental router allows congestion

# DETAILED ROUTE
set timing_corners {SS FF}
set clock_wire_layer M5
# The router runs up to 64 iterations, as at the slice, now that the global route can end without
# overflow; the first pass of the top (build-s4t, r19) ran one round only.
set droute_iterations 64
set droute_report_step 4
set droute_markers_to_eco 0          ;# no eco stage routes the top again

# ECO
# Repair on the routed top with extracted parasitics, then an incremental route of the changed nets
set eco_layer_adjustments $groute_adjustments
set eco_clock_layers M2-$route_top_layer
set eco_slew_margin 0
set eco_cap_margin 0
set eco_setup_margin 0
set eco_setup_tns 0                ;# worst endpoint only
set eco_setup_passes 10
set eco_setup_sequence "vt_swap,sizeup,swap"
set eco_hold_margin 10.0           ;# ps, as after the tree
set eco_hold_buffer_percent 5
set eco_leftover_limit 100         ;# hold endpoints that may get a delay buffer by hand
set eco_leftover_setup_room 20     ;# ps of setup slack that such a buffer needs
set eco_delay_cell BUFx2_ASAP7_75t_R
set eco_split_cell BUFx4_ASAP7_75t_R   ;# drives loads that stay over max slew after repair_design
set eco_split_group 16
set eco_scan_enable_loads 48          ;# a scan enable net with more SE pins is split
set eco_droute_iterations 64

# FINAL
set fill_cells {FILLER FILLERxp5}
set view_corners {SS TT FF}          ;# one SPEF each
