# ----------------------------------------------------------------------------
# common.tcl : kit loading and stage hand-off for every layout stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $thread_count

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc load_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  load_kit
  read_db [file join $::layout_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
}

proc load_timing {} {
  read_sdc $::env(LAYOUT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc macro_insts {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
