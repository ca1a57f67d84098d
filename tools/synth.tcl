# ----------------------------------------------------------------------------
# synth.tcl : gate synthesis of sgpm at the slow corner
# ----------------------------------------------------------------------------

# Output folder, LANES, constraints, sources
lassign $argv output lanes sdc_file
set sources [lrange $argv 3 end]
file mkdir $output
set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

# LVT comes first, so flops, clock gates and buffers at equal names are LVT.
# Flops are read from LVT alone.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  if {$vt eq "LVT"} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
# The macros of a release (SYNTH_MACROS), by default the 64x256 RAM and the
# regfile
set macros {fakeram7_64x256 fakeregfile_128x64}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
set lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
               $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
  lappend lefs $lef_dir/$macro.lef
}
read_lef $lefs
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the layout swaps
# for SDFH. The weakest cells and the scan flops are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

# ============================================================================
# Design
# ============================================================================

read_rtl -top sgpm -parameter LANES=$lanes -ignore_assertions $sources

# Registers pair with the RTL by name for the sign-off register check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers. Without a
# latency, synthesis counts them from the clock source and gives inputs the
# depth of its estimated tree, which hid 90 ps on nbr_valid.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, also those that are always enabled.
set_dont_touch [get_cells -hierarchical *u_icg*]

# Cells and nets that a release keeps by instance, from a file of its own
# (SYNTH_KEEP); none for release 1.0
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  source $::env(SYNTH_KEEP)
}

# ============================================================================
# Synthesis
# ============================================================================

# SLVT only where the clock needs it, at most a quarter of the cells
set_layout_estimate -figures {leak_price 0.25}

# Goal and effort of a release (SYNTH_GOAL, SYNTH_EFFORT), else the defaults
set synth_options {}
foreach {name option} {SYNTH_GOAL -goal SYNTH_EFFORT -effort} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend synth_options $option $::env($name)
  }
}

synthesize -stages $output/stages {*}$synth_options

# ============================================================================
# Threshold voltage share
# ============================================================================

set flavours [dict create L 0 R 0 SL 0]
set total 0
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
    dict incr flavours $flavour
    incr total
  }
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $total}]
set report [open $output/vt.rpt w]
dict for {flavour count} $flavours {
  puts $report [format "%-4s %7d %6.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-4s %7d" all $total]
close $report
if {$slvt_share > 25.0} {
  puts stderr [format "Error: SLVT cells are %.1f%% of the standard cells, over the 25%% allowed" $slvt_share]
  exit 1
}

# ============================================================================
# Results
# ============================================================================

write_netlist $output/sgpm.v
report_results           > $output/results.rpt
report_cell_usage -flat  > $output/cells.rpt
report_design_area       > $output/area.rpt
report_estimate          > $output/estimate.rpt
report_checks -path_count 20 -format end > $output/worst_ends.rpt
report_checks -path_count 5  > $output/worst_paths.rpt
write_register_record    $output/registers.tsv
