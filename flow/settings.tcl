# ----------------------------------------------------------------------------
# settings.tcl : layout settings of sgpm, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

set top_module        sgpm
set corners           {slow fast}
set site_name         asap7sc7p5t
set tap_master        TAPCELL_ASAP7_75t_L
set thread_count      8

# ============================================================================
# Floorplan
# ============================================================================

set util_target       0.46
set util_tolerance    0.01
# Outline of the block, fixed at its RTL freeze
set frozen_die        {254.016 181.44}
set die_aspect        1.4
set core_margin       2.16
set outline_grid_x    0.432
# Eight rows, so that a regfile flush with the core's top edge has its M4
# pins on the M4 tracks
set outline_grid_y    2.16
set macro_grid_y      2.16

# Prediction sets: two 2 x 2 groups with the macro pins facing a channel
set ram_master        fakeram7_64x256
set rf_master         fakeregfile_128x64
set group_channel     21.6
set min_channel       20.0
set min_row_gap       14.0
set rf_gap            15.12
# The lowest pin of a RAM (rd_out[0]) lies 48 nm above its edge, and any wire
# on it breaks the 72 nm wide-metal spacing to a RAM abutted below. The rows
# of a group are therefore split, by a gap that holds tapped rows.
set ram_stack_gap     15.12
set rf_orient         MY

# M7 bands reserved for the core's buses, as a fraction of the die width
set band_fraction     [expr {1.0 / 6.0}]
set band_layer        M7

# Pins by port pattern, first match wins: edge, then the start and end of the
# stretch along it, named by marks that floorplan_plan.py works out
set pin_layer_h       M4
set pin_layer_v       M5
set pin_tracks        {M4 0.012 0.048 M5 0.012 0.048}
set pin_length        0.4
set pin_rules {
  {nbr_*      north  band_west  middle}
  {org_*      north  middle     band_east}
  {cmd_*      west   group_top  top}
  {res_*      south  centre_low centre_high}
  {clk        south  centre_low centre_high}
  {rst_n      south  centre_low centre_high}
  {ahb_*      south  band_west  west_part}
  {hclk       south  band_west  west_part}
  {hresetn    south  band_west  west_part}
  {scan_*     east   bottom     group_bottom}
  {test_mode  east   bottom     group_bottom}
}
set centre_span       0.30
set pin_edge_gap      2.0

# ============================================================================
# Taps
# ============================================================================

set tap_distance      25
set tap_halo          1.08
set tap_max_reach     30

# ============================================================================
# Power grid
# ============================================================================

set supply_volts      0.63
set ir_limit_pct      2.0
set macro_power_mw    {fakeram7_64x256 3.0 fakeregfile_128x64 2.0}

set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m5_offset         0.3
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set m6_offset         0.513
set m7_width          0.544
set m7_spacing        0.544
set m7_pitch          10.8
set m7_offset         1.0
set m8_width          1.6
set m8_spacing        1.6
set m8_pitch          21.6
set m8_offset         2.0
set m9_width          1.6
set m9_spacing        1.6
set m9_pitch          21.6
set m9_offset         2.0
set rf_m5_pitch       1.08
set rf_m5_offset      0.3
set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

# Straps added over the outer macro columns, where M7 is reserved
set band_m6_width     0.544
set band_m6_per_pitch 4

# The kit leaves M8 and M9 without resistance; values from the extraction
# rules, in the units of setRC.tcl
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# ============================================================================
# Routing layers
# ============================================================================

set signal_layers     M2-M7
set clock_layers      M5-M7
set power_only_layers {M8 M9}
set supply_pin_layer  M9

# ============================================================================
# Placement and scan
# ============================================================================

set place_density     0.60
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set scan_chains       16
set scan_chain_clocks {clk 15 hclk 1}
set scan_buffer       BUFx4_ASAP7_75t_L
set scan_out_buffer   BUFx2_ASAP7_75t_L
set port_buffer       BUFx2_ASAP7_75t_R
set scan_fanout       24
set flop_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Spare-cell island cells by instance name, never swept as idle buffers
set spare_pattern     *u_spare.*

# ============================================================================
# Clock tree and repair
# ============================================================================

set clock_wire_layer      M5
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_buffers         BUFx12f_ASAP7_75t_L
set clock_max_skew        30
set macro_clock_names     {clk rclk wclk}
set macro_clock_levels_up 3
set macro_clock_buffer    BUFx12f_ASAP7_75t_L
set setup_margin          0
# Sign-off read hold about 1.5 ps under the repair's own figure at FF, which
# left the cmd_data inputs at +3.5 ps with a target of 5
set hold_margin           10

# ============================================================================
# Routing
# ============================================================================

set route_adjustment      0.25
# Wires from the RAM pins in the channels cross the inner RAMs to the core,
# where M6 is the only horizontal layer. It carries no pin access there and
# its straps are blockages already, so it keeps its full capacity.
set macro_cross_layer     M6

# Regfile pins start 48 nm from the regfile's own VDD and VSS straps on M4.
# An M4 blockage from 8 nm into the pins up to the macro's obstruction keeps
# every access via out and lets the wires enter from outside on M4 alone.
set rf_pin_strip          {0.008 0.100}

set fill_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ============================================================================
# ECO on the routed design
# ============================================================================

set eco_setup_margin      0
set eco_hold_margin       10
