# ----------------------------------------------------------------------------
# sgpm_common.sdc : margins, ports and exceptions shared by all modes
# ----------------------------------------------------------------------------

# ============================================================================
# Clock margins
# ============================================================================

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Propagated clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The RAM and register file macros have only a typical view, so they get twice
# the margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port drivers and loads
# ============================================================================

# Views of the block are written without the drivers, which name the slow
# library: set sgpm_port_drivers to 0 there.
if {![info exists ::sgpm_port_drivers] || $::sgpm_port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 4 [all_outputs]

# ============================================================================
# clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Commands
set_input_delay  {*}$core -max 450 [get_ports {cmd_valid cmd_data*}]
set_input_delay  {*}$core -min 0   [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core -max 450 [get_ports cmd_ready]
set_output_delay {*}$core -min 0   [get_ports cmd_ready]

# Neighbours
set_input_delay  {*}$core -max 550 [get_ports {nbr_valid nbr_data*}]
set_input_delay  {*}$core -min 0   [get_ports {nbr_valid nbr_data*}]
set_output_delay {*}$core -max 550 [get_ports nbr_ready]
set_output_delay {*}$core -min 0   [get_ports nbr_ready]

# Original samples
set_input_delay  {*}$core -max 400 [get_ports {org_valid org_data*}]
set_input_delay  {*}$core -min 0   [get_ports {org_valid org_data*}]
set_output_delay {*}$core -max 400 [get_ports org_ready]
set_output_delay {*}$core -min 0   [get_ports org_ready]

# Results
set_input_delay  {*}$core -max 500 [get_ports res_ready]
set_input_delay  {*}$core -min 0   [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0   [get_ports {res_valid res_data*}]

# Scan chains 0 to 14
# Scan ports get 500 ps outside, half the core period, so that one budget
# serves both modes.
set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs  "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 500 [get_ports $scan_inputs]
set_input_delay  {*}$core -min 0   [get_ports $scan_inputs]
set_output_delay {*}$core -max 500 [get_ports $scan_outputs]
set_output_delay {*}$core -min 0   [get_ports $scan_outputs]

# Scan enable, where no case analysis holds it
if {[info exists ::sgpm_free_test_pins] && $::sgpm_free_test_pins} {
  set_input_delay {*}$core -max 500 [get_ports scan_en]
  set_input_delay {*}$core -min 0   [get_ports scan_en]
}

# ============================================================================
# hclk interfaces
# ============================================================================

set fabric [at_mean_arrival hclk]

# AHB-Lite slave
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric -max 1000 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# Fabric reset, used as a synchronous reset
set_input_delay  {*}$fabric -max 1000 [get_ports hresetn]
set_input_delay  {*}$fabric -min 0    [get_ports hresetn]

# Scan chain 15, the only chain on hclk
set_input_delay  {*}$fabric -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[15]}]

# ============================================================================
# Asynchronous core reset
# ============================================================================

# rst_n is sampled only by the two-flop core reset synchroniser (and drives the
# reset directly in test mode), so it gets a bound instead of a clocked budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Every first stage of a two-flop synchroniser samples the other clock's domain,
# so only the wire and gate delay into it is bounded.
set_max_delay 1000 -ignore_clock_latency -to [get_cells {*.meta*}]
set_false_path -hold -to [get_cells {*.meta*}]

# The status snapshot holds still while the hclk side loads it behind the
# synchronised acknowledge, so its paths into hclk are bounded, not timed.
set snapshot [get_cells {*.snap_count* *.snap_latency* *.snap_error*}]
set_max_delay 1000 -ignore_clock_latency -from $snapshot -to [get_clocks hclk]
set_false_path -hold -from $snapshot -to [get_clocks hclk]
