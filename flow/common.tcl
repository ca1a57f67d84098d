# ----------------------------------------------------------------------------
# common.tcl : kit loading and stage hand-off for every layout stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set flow_dir   [file dirname [file normalize [info script]]]
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $thread_count

# Options that only the layout tool takes come from its own file, if any
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
} else {
  proc tool_options {step} { return {} }
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc load_kit {{corners {}}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libs [expr {[llength $corners] ? $corners : "slow"}]] {
      read_liberty $lib
    }
  }
}

# Liberty of one corner; the macros have a typical view alone, read under a
# name of its own at each corner (see layout_corner_libs in the Makefile)
proc corner_libs {corner} {
  switch -- $corner {
    slow    { return $::env(LAYOUT_LIBS) }
    fast    { return $::env(LAYOUT_LIBS_FAST) }
    default { fail "unknown corner $corner" }
  }
}

proc load_stage {name {corners {}}} {
  load_kit $corners
  read_db [file join $::layout_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
}

proc load_timing {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(LAYOUT_SDC)
  }
  read_sdc $sdc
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
