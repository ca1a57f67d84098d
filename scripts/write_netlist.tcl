# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a layout database
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
