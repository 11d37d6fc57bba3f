# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of the verdict engine by stage
# ----------------------------------------------------------------------------
# One 'set name value' a line, since scripts/check_floorplan.py reads them too.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilisation_target       0.52
set outline_aspect           1.4
set core_margin              1.08
set macro_halo               2.0
set channel_um_per_pin       0.04
set tap_master               TAPCELL_ASAP7_75t_R
set tap_distance             25
set site_name                asap7sc7p5t
set scan_twin_prefix         SDFH
set plain_flop_prefix        DFFHQN

# ----------------------------------------------------------------------------
# Tracks, pins and reserved tracks
# ----------------------------------------------------------------------------
set pin_layer_horizontal     M4
set pin_layer_vertical       M5
set clock_pin_layer          M7
set reserved_layers          {M6 M7}
set reserved_track_period    4
set reserved_track_phase     2
set signal_layers            M2-M7
set supply_layers            {M1 M2 M8 M9}
set padding_min_signal_pins  5
set padding_sites            1

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width               0.018
set m8_strap_width           0.48
set m9_strap_width           0.98
set strap_pitch              3.0
set strap_cut_pitch_m8_m9    0.114
set stack_cut_pitch_m6_m7    0.078
set rail_stacks_per_crossing 1
set macro_stacks_per_crossing 2
set supply_volts             0.7
set m9_ohm_per_square        0.4
set m2_ohm_per_square        0.85
set ir_budget_pct            2.5
set logic_power_mw           45
set macro_power_mw           {fakeram_256x64 3.0 fakeram7_256x32 2.0 fakeregfile_128x64 2.0}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chain_count         32
set scan_chain_limit         400
set scan_apb_chain           31
set scan_band_height         5.4
set synchroniser_first_stage *u_*sync*.first_stage*
set scan_out_buffer          BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density            0.62
set place_seed               1
set place_dont_use           {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* SDF* DFF* ICG*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_trunk_layers       M6-M7
set clock_leaf_rc_layer      M5
set clock_root_buffer        BUFx24_ASAP7_75t_L
set clock_buffers            {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew           40
set clock_max_slew           60
set clock_sink_cluster_size  24
set clock_sink_cluster_um    20
set macro_clock_buffer       BUFx12f_ASAP7_75t_L
set setup_margin             10
set hold_margin              25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set routing_adjustment       0.25
set droute_end_iteration     64

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
set fill_cells               {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
