# ----------------------------------------------------------------------------
# timing.tcl : timing of the synthesized netlist at the slow corner
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Netlist, constraints and report folder from the environment
read_verilog $::env(NETLIST)
link_design sgpm
read_sdc $::env(SDC)

set reports $::env(REPORTS)
file mkdir $reports
check_setup -verbose > $reports/check_setup.rpt
report_tns > $reports/summary.rpt
report_wns >> $reports/summary.rpt
report_worst_slack -max >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -path_delay max -from [get_ports rst_n] -format end > $reports/reset.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 -format summary > $reports/critical.rpt

# Endpoints under 100 ps of slack by unit
set units [dict create]
set critical [open $reports/critical.rpt]
while {[gets $critical line] >= 0} {
  if {![regexp {^(\S+) \(.*?\)\s+(\S+) .*\s(-?[0-9.]+)$} $line -> start end slack]} continue
  set unit [expr {[string first . $end] > 0 ? [lindex [split $end .] 0] : "top"}]
  dict lappend units $unit $slack
}
close $critical
set table [open $reports/units.rpt w]
puts $table [format "%-20s %8s %8s %10s" unit failing under100 worst_ps]
foreach unit [lsort [dict keys $units]] {
  set slacks [dict get $units $unit]
  set failing [llength [lsearch -all -inline -regexp $slacks {^-}]]
  puts $table [format "%-20s %8d %8d %10.1f" $unit $failing [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $table
