source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set mode $::env(MODE)
set session "$mode $corner"
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS)
  : "[file dirname $build_dir]/signoff/$level/parasitics"}]
set census $::env(CENSUS)
file delete -force $census $census.paths
file mkdir [file dirname $census]
set start [clock seconds]

# stages in flow order, with the corner and mode of each repair session
set stages {
  placed {} cts_tree {} repair_slow {func SS} repair_fast {func FF} repair_shift {shift FF}
  repair_shift_slow {shift SS} cts {func SS} groute {} routed {} eco_slow {func SS} eco_fast {func FF}
  eco_shift {shift FF} eco_shift_slow {shift SS} eco_typical {func TT} eco_shift_typical {shift TT}
  eco_last {func SS} eco_route {} eco_split {func SS} eco_hold {func FF} eco_hold_shift {shift FF}
  eco {} final {}
}

# the top's clock trim runs ahead of the ECO's repair sessions
if {[file exists $::env(FLOW_DIR)/$level/clock_trim.tcl]} {
  set stages [linsert $stages [expr {[lsearch -exact $stages routed] + 2}] eco_clock {func SS}]
}

# Hold repair names its cells holdN in every session, the ECO's included. A name is counted at the first
# stage database that holds it, and each database is read into a database of its own.
set first_stage {}
set stage_lines {}
foreach {stage stage_session} $stages {
  set file $build_dir/$stage.odb
  if {![file readable $file]} {
    utl::error FLW 80 "$file does not exist"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set added 0
  set present 0
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue
    incr present
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
      incr added
    }
  }
  odb::dbDatabase_destroy $database
  lassign $stage_session stage_mode stage_corner
  lappend stage_lines [join [list stage $stage $stage_mode $stage_corner $added $present] \t]
}
if {![dict size $first_stage]} {
  utl::error FLW 81 "no hold buffer in any stage database of $build_dir"
}

set census_file [open $census.part w]
puts $census_file [join [list session $level $mode $corner $build_dir] \t]
foreach line $stage_lines {
  puts $census_file $line
}

# buffers of this session's corner and mode that are still in the final database
read_db $build_dir/final.odb
set block [ord::get_db_block]
set buffers {}
dict for {name stage} $first_stage {
  if {[dict get $stages $stage] ne $session} continue
  if {[$block findInst $name] eq "NULL"} {
    puts $census_file [join [list removed $name $stage] \t]
  } else {
    lappend buffers $name
  }
}
if {![llength $buffers]} {
  puts $census_file [join [list done 0] \t]
  close $census_file
  file rename -force $census.part $census
  utl::info FLW 82 "hold census $level $session: no buffer inserted at this corner and mode"
  exit
}

set spef $parasitics/$corner.spef
if {![file readable $spef]} {
  utl::error FLW 83 "$spef does not exist"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts $census_file [join [list parasitics $spef [expr {[info exists unannotated] ? $unannotated : "unknown"}]] \t]

# endpoint kinds
set data_pins {}
foreach pin [concat [all_registers -edge_triggered -data_pins] [all_registers -level_sensitive -data_pins]] {
  dict set data_pins [get_full_name $pin] 1
}
set pass_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    dict set pass_masters $master 1
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads reached through buffers and inverters, as {kind pin}. A multi-input gate ends the trace as logic.
proc forward_loads {inst} {
  global data_pins pass_masters
  set found {}
  set nets [list [output_net $inst]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list output [string map {\\ {}} [$bterm getName]]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend found [list [expr {[$master getName] in $::macro_masters ? "macro" : "pin"}] $pin]
      } elseif {[dict exists $data_pins $pin]} {
        lappend found [list [[$iterm getMTerm] getName] $pin]
      } elseif {[dict exists $pass_masters [$master getName]]} {
        lappend nets [output_net $load]
      } else {
        lappend found [list logic $pin]
      }
    }
  }
  return $found
}

# The early arrival of a clock at a pin, less its edge, as at_mean_arrival measures it.
proc clock_arrival {pin clock} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark] || $name ne $clock} continue
    set time [expr {([$path arrival] - [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
    if {$best eq "" || $time < $best} {
      set best $time
    }
  }
  $paths finish
  return $best
}

# An input delay counts from the register that at_mean_arrival chose as the reference of its clock.
proc reference_latency {clock} {
  foreach key [lsort [array names ::clock_arrival::chosen $clock,*]] {
    return [clock_arrival $::clock_arrival::chosen($key) $clock]
  }
  return ""
}

proc master_of {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# registers of the level's early input groups, by group
set early_groups [dict create]
if {[file exists $::env(FLOW_DIR)/$level/early_groups.tcl]} {
  source $::env(FLOW_DIR)/$level/early_groups.tcl
  dict for {name group} [early_scan_segments] {
    dict set early_groups [string map {\\ {}} $name] $group
  }
}

# Registers and memories belong to the first level of their hierarchy, ports to their interface, and the
# partitions' pins at the top to all four copies together. A register of an early input group is named with
# its group.
proc unit {pin_name master} {
  set instance [file dirname $pin_name]
  if {[dict exists $::early_groups $instance]} {
    return "[lindex [split $instance .] 0] [dict get $::early_groups $instance] group"
  }
  if {$master eq "port"} {
    if {[regexp {^([a-z]+[0-9]*)_} $pin_name -> interface]} {
      return "${interface}_* ports"
    }
    return "[regsub {\[\d+\]$} $pin_name {}] port"
  }
  if {$master eq "egress_port"} {
    return "u_port* pins"
  }
  if {[regexp {^([^./]+)\.} $pin_name -> top]} {
    return $top
  }
  return root
}

proc pin_kind {pin_name master} {
  if {$master eq "port"} {
    return port
  }
  if {$master in $::macro_masters} {
    return macro
  }
  if {$master eq "egress_port"} {
    return pin
  }
  return [lindex [split $pin_name /] end]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set traced 0
foreach name [lsort -dictionary $buffers] {
  set inst [$block findInst $name]
  set stage [dict get $first_stage $name]
  set loads [forward_loads $inst]
  set kinds [lsort [lmap load $loads {lindex $load 0}]]
  set kind_counts {}
  foreach kind $kinds {
    dict incr kind_counts $kind
  }
  set load_summary [join [lmap {kind count} $kind_counts {string cat $kind : $count}] ,]

  set input ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set input $name/[[$iterm getMTerm] getName]
    }
  }
  set ends {}
  if {$input ne ""} {
    set ends [find_timing_paths -through [get_pins $input] -path_delay min -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} {
    puts $census_file [join [list untraced $name $stage [[$inst getMaster] getName] $load_summary \
      "no hold path through [expr {$input eq "" ? "an unconnected input" : $input}]"] \t]
    continue
  }
  set end [lindex $ends 0]
  set path [$end path]

  set points [get_property $end points]
  set launch_time [get_property [lindex $points 0] arrival]
  set end_time [get_property [lindex $points end] arrival]
  set hold_delay 0.0
  set hold_count 0
  set previous ""
  foreach point $points {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/} $pin_name -> owner] && $previous ne "" && [lindex $previous 0] eq $owner} {
      set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
      incr hold_count
    }
    set previous [list [expr {[regexp {^(hold\d+)/} $pin_name -> owner] ? $owner : ""}] $arrival]
  }

  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  set start_master [master_of [get_property $end startpoint]]
  set end_master [master_of [get_property $end endpoint]]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  set start_clock [expr {$start_clock eq "NULL" || $start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_name $end_clock]}]

  # the launching clock pin, or the reference pin of an input delay, follows the startpoint back
  set launch_latency ""
  set path_pins [$path pins]
  for {set i 0} {$i < [llength $path_pins] - 1} {incr i} {
    if {[get_full_name [lindex $path_pins $i]] eq $start_pin} {
      set launch_latency [clock_arrival [lindex $path_pins [expr {$i + 1}]] $start_clock]
      break
    }
  }
  if {$launch_latency eq "" && $start_master eq "port"} {
    set launch_latency [reference_latency $start_clock]
  }

  set start_unit [unit $start_pin $start_master]
  set end_unit [unit $end_pin $end_master]
  set end_kind [pin_kind $end_pin $end_master]
  set record [list buffer $name $stage [[$inst getMaster] getName] $load_summary \
    [expr {[llength $loads] ? [lindex $loads 0 1] : ""}] \
    $start_pin $start_master $start_unit $start_clock $end_pin $end_master $end_unit $end_kind $end_clock \
    [format %.2f [get_property $end slack]] \
    [expr {$launch_latency eq "" ? "" : [format %.2f $launch_latency]}] \
    [ps [$end target_clk_delay]] [format %.2f $launch_time] [format %.2f $end_time] \
    [ps [$end data_required_time]] [ps [$end margin]] [format %.2f $hold_delay] $hold_count \
    [$end is_output_delay]]
  puts $census_file [join $record \t]
  incr traced

  # the worst path of each class, for the report's examples
  set class [list $start_clock $start_unit $end_clock $end_unit $end_kind $stage]
  set slack [get_property $end slack]
  if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $input]
  }
}

close [open $census.paths w]
foreach class [lsort [array names worst]] {
  set paths_file [open $census.paths a]
  puts $paths_file "class [join $class { }], through [lindex $worst($class) 1]"
  close $paths_file
  report_checks -through [get_pins [lindex $worst($class) 1]] -path_delay min -format full_clock_expanded \
    >> $census.paths
}

puts $census_file [join [list done $traced] \t]
close $census_file
file rename -force $census.part $census
utl::info FLW 84 "hold census $level $session: $traced of [llength $buffers] buffers traced,\
  [expr {[clock seconds] - $start}] s"
