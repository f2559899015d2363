source $::env(FLOW_DIR)/lib/scan.tcl

# registers whose D pin a net reaches through combinational cells
proc cone_registers {nets} {
  set seen [dict create]
  set registers [dict create]
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] $inst
        }
        continue
      }
      if {[$master isBlock] || [regexp {^(DLL|ICG)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Each input group's capture registers and the registers that they feed directly, on the group's clock, as
# {group {clock capture first}} with instance names. The groups come from the level's setup.
proc early_register_groups {} {
  global early_input_groups
  set block [ord::get_db_block]
  set groups [dict create]
  foreach {group clock_port stages} $early_input_groups {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [string match ${group}_* [$bterm getName]]} {
        lappend nets [$bterm getNet]
      }
    }
    if {[llength $nets] == 0} {
      utl::error FLW 200 "no input port matches ${group}_*"
    }
    set capture {}
    set outputs {}
    dict for {name inst} [cone_registers $nets] {
      if {[clock_domain $inst] eq $clock_port} {
        lappend capture $name
        lappend outputs [[$inst findITerm QN] getNet]
      }
    }
    set units [lsort -unique [lmap name $capture {lindex [split $name .] 0}]]
    set first {}
    set taken [dict create]
    foreach name $capture {
      dict set taken $name 1
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set next {}
      dict for {name inst} [cone_registers $outputs] {
        if {[dict exists $taken $name] || [clock_domain $inst] ne $clock_port} {
          continue
        }
        if {$stage > 1 && [lindex [split $name .] 0] ni $units} {
          continue
        }
        dict set taken $name 1
        lappend first $name
        lappend next [[$inst findITerm QN] getNet]
      }
      set outputs $next
    }
    if {[llength $capture] == 0} {
      utl::error FLW 201 "the ${group}_* inputs reach no register on $clock_port"
    }
    dict set groups $group [list $clock_port [lsort $capture] [lsort $first]]
  }
  return $groups
}

# each group's registers as one scan segment, labelled by the group
proc early_scan_segments {} {
  set segments [dict create]
  dict for {group entry} [early_register_groups] {
    lassign $entry clock_port capture first
    foreach name [concat $capture $first] {
      dict set segments $name $group
    }
  }
  return $segments
}
