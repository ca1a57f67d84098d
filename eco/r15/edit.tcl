# ----------------------------------------------------------------------------
# edit.tcl : pin edits of the metal-only change
# ----------------------------------------------------------------------------

source [file join $::env(FLOW_DIR) common.tcl]

load_kit
read_db $::env(R15_BASE_DB)
set block   [ord::get_db_block]
set reports [file join $layout_dir reports]
file mkdir $reports
set report  [open [file join $reports edit.rpt] w]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Names in the database carry escapes, the edit list does not
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    fail "no instance $name in the base"
  }
  return [dict get $::inst_by_name $name]
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  return $iterm
}

# ============================================================================
# Edit list, resolved on the base before any edit
# ============================================================================

set edits {}
set new_nets {}
set file [open $::env(R15_EDIT_LIST)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin target]} {
    fail "unparsed edit line: $line"
  }
  set iterm [find_iterm $inst_name $pin]
  switch -glob -- $target {
    -   { set net NULL }
    =*  {
      set source [string range $target 1 end]
      set slash [string last / $source]
      set net [[find_iterm [string range $source 0 [expr {$slash - 1}]] [string range $source [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        fail "$source has no net in the base"
      }
    }
    +*  {
      set net_name [string range $target 1 end]
      if {[dict exists $net_by_name $net_name]} {
        fail "new net $net_name is already in the base"
      }
      lappend new_nets $net_name
      set net "+$net_name"
    }
    default {
      if {![dict exists $net_by_name $target]} {
        fail "no net $target in the base"
      }
      set net [dict get $net_by_name $target]
    }
  }
  lappend edits [list $inst_name $pin $iterm $net]
}
close $file
puts "edit: [llength $edits] pin edits, [llength [lsort -unique $new_nets]] new nets"

# ============================================================================
# Nets and cells of the edit list
# ============================================================================

set edit_insts {}
set edit_nets {}
foreach edit $edits {
  lassign $edit inst_name pin iterm net
  lappend edit_insts [find_inst $inst_name]
  if {[$iterm getNet] ne "NULL"} {
    lappend edit_nets [$iterm getNet]
  }
  if {$net ne "NULL" && [string index $net 0] ne "+"} {
    lappend edit_nets $net
  }
}
set edit_insts [lsort -unique $edit_insts]
set edit_nets  [lsort -unique $edit_nets]

# dont_touch is taken off exactly these, where the base has it, and put back
# before saving: the island cells, their tie nets and the REVISION ties carry
# it, and a pin edit on them stops with ODB-0370.
proc kept_objects {} {
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept "inst [plain [$inst getName]]"
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept "net [plain [$net getName]]"
    }
  }
  return [lsort $kept]
}
set kept_before [kept_objects]

set cleared {}
foreach object [concat $edit_insts $edit_nets] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend cleared $object
  }
}
puts "edit: dont_touch cleared on [llength $cleared] cells and nets of the edit list"

# ============================================================================
# Pin edits
# ============================================================================

puts $report [format "%-40s %-4s %-28s %s" instance pin "net in 1.4" "net in 1.5"]
foreach edit $edits {
  lassign $edit inst_name pin iterm net
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}]
  if {[string index $net 0] eq "+"} {
    set net_name [string range $net 1 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  set new_name [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
  puts $report [format "%-40s %-4s %-28s %s" $inst_name $pin $old_name $new_name]
}

# A net left without pins goes with its wire
set routed {}
set removed {}
foreach net $edit_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed [plain [$net getName]]
    if {[lsearch -exact $cleared $net] >= 0} {
      set cleared [lsearch -all -inline -not -exact $cleared $net]
      set kept_before [lsearch -all -inline -not -exact $kept_before "net [plain [$net getName]]"]
    }
    odb::dbNet_destroy $net
  } else {
    lappend routed $net
  }
}
foreach net_name [lsort -unique $new_nets] {
  lappend routed [$block findNet $net_name]
}

foreach object $cleared {
  $object setDoNotTouch 1
}
set kept_after [kept_objects]
if {$kept_after ne $kept_before} {
  fail "dont_touch differs from the base after the edit"
}
puts "edit: dont_touch set again on [llength $cleared]; [llength $kept_after] cells and nets carry it, as in the base"

# Island cells that the edit list leaves free keep dont_touch, as queried
set free_gates 0
set unkept {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match $spare_pattern $name] || [$inst findITerm CLK] ne "NULL"} continue
  if {[lsearch -exact $edit_insts $inst] >= 0} continue
  incr free_gates
  if {![$inst isDoNotTouch]} {
    lappend unkept $name
  }
}
if {[llength $unkept]} {
  fail "free island cells without dont_touch: [lrange $unkept 0 9]"
}
puts "edit: all $free_gates free island gates and ties carry dont_touch"

# ============================================================================
# Wires of the edited nets
# ============================================================================

# Every net whose pins changed loses its wire and is routed again in full.
# A net left with one pin, like the one the spare TIEHI drove, has no wire.
set single {}
set nets_file [open [file join $layout_dir edited_nets.txt] w]
foreach net [lsort -unique $routed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend single [plain [$net getName]]
    continue
  }
  puts $nets_file [plain [$net getName]]
}
close $nets_file
set routed [lsort -unique $routed]

puts $report ""
puts $report "nets routed again: [expr {[llength $routed] - [llength $single]}]"
puts $report "nets with one pin and no wire: [join $single { }]"
puts $report "nets removed: [join $removed { }]"
puts $report "dont_touch cleared and set again: [llength $cleared]"
puts $report "free island gates and ties with dont_touch: $free_gates of $free_gates"
close $report
puts "edit: [expr {[llength $routed] - [llength $single]}] nets to route, [llength $single] with one pin, [llength $removed] removed ([join $removed { }])"

write_db [file join $layout_dir 5_1_edit.odb]
write_def [file join $layout_dir 5_1_edit.def]
