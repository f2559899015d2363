# Setup on the routed database at SS: cells on paths within the margin take the next faster threshold voltage of the
# same footprint (R to L, L to SL), whose pins and outline are those of the cell they replace, so no wire changes.
# Each round swaps the data-path cells of the failing paths and times again. Clock-network and sequential cells
# keep their masters. Slack is in ps, the SDC's unit. With CHECK=hold the session instead reports the worst hold slack at its corner and mode,
# and fails below 0: a swapped cell is faster on the hold side too.
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set margin 5.0

read_db $build_dir/$::env(INPUT).odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage.spef
file delete $build_dir/$stage.spef

# The hold check times the paths through the swapped cells' outputs. The session's worst hold slack over the whole
# design is only reported: these sessions time ports without sign-off's port drivers and loads, and on the top at
# 227cd76 they read -15.5 ps at FF before the swap as after it, where sign-off read +3.9 ps.
if {[info exists ::env(CHECK)] && $::env(CHECK) eq "hold"} {
  set handle [open $build_dir/eco_vt.swapped]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set worst ""
  foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 187 "$name is in the swap list but not in the database"
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set path [find_timing_paths -path_delay min -through $pin]
      if {[llength $path] == 0} {
        utl::error FLW 188 "no hold path through $name"
      }
      set slack [expr {[get_property [lindex $path 0] slack] * 1.0}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set overall [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$worst eq ""} {
    utl::info FLW 181 [format "%s (%s, %s): no cell swapped; worst hold slack of the session %.1f ps" $stage $mode \
      $corner $overall]
    exit
  }
  utl::info FLW 181 [format "%s (%s, %s): worst hold slack through %d swapped cells %.1f ps (the session's worst\
    %.1f ps)" $stage $mode $corner [llength $names] $worst $overall]
  if {$worst < 0.0} {
    utl::error FLW 182 [format "%s: hold through a swapped cell misses by %.1f ps" $stage $worst]
  }
  exit
}

proc faster_master {name} {
  if {[regsub {_R$} $name _L faster]} {
    return $faster
  }
  if {[regsub {_L$} $name _SL faster]} {
    return $faster
  }
  return ""
}

set before [expr {[sta::worst_slack_cmd max] * 1e12}]
set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[dict exists $swapped $name]} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} continue
      if {[regexp {^(clk|delaybuf|clkpad|clktrunk|clksplit|eco_clock_split)} $name]
          || [string match ICG* [$master getName]]} continue
      set faster [faster_master [$master getName]]
      if {$faster eq ""} continue
      replace_cell [get_full_name [$pin instance]] $faster
      dict set swapped $name "[$master getName] $faster"
      incr changed
    }
  }
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  utl::info FLW 183 [format "round %d: %d endpoints within %.1f ps, %d cells swapped, worst setup slack %.1f ps" \
    $round [llength $ends] $margin $changed $worst]
  if {$changed == 0} {
    break
  }
}
set handle [open $build_dir/$stage.swapped w]
dict for {name change} $swapped {
  utl::info FLW 184 "$name: [join $change { to }]"
  puts $handle $name
}
close $handle
set after [expr {[sta::worst_slack_cmd max] * 1e12}]
utl::info FLW 185 [format "%s: %d cells swapped, worst setup slack %.1f ps before, %.1f ps after" \
  $stage [dict size $swapped] $before $after]
if {$after < 0.0} {
  utl::error FLW 186 [format "%s: setup still misses by %.1f ps" $stage $after]
}
# The swaps go into the database as read, in a session without extraction: written after extraction, the routed
# top failed sign-off's routing check on 2,700 spacing faults and its GDS lost 6 wires. The database may be
# written back under the input's name, so that the next stage takes it as it took the input.
set handle [open $build_dir/$stage.apply.tcl w]
puts $handle "read_db $build_dir/$::env(INPUT).odb"
dict for {name change} $swapped {
  puts $handle "\[\[ord::get_db_block\] findInst {$name}\] swapMaster \[\[ord::get_db\] findMaster [lindex $change 1]\]"
}
puts $handle "write_db $build_dir/[expr {[info exists ::env(OUTPUT_DB)] ? $::env(OUTPUT_DB) : $stage}].odb"
close $handle
