# Trunk balancing at the top, sourced by the clock tree stage once the tree is built.
#
# The partitions' registers see clk_1g at their pin's arrival plus the latency inside the partition, which the
# partition's timing view gives as its clock pin's max_clock_tree_path. The tree builder balances every branch
# of clk_1g (the ungated registers and each clock gate's registers) to the latest of them, with chains of delay
# buffers ahead of the branches, and so puts most of the top's registers later than the partitions' own.
# This step takes delay buffers out of each branch's own chain until the branch's mean arrival at the slow
# corner is as near as it can come to the partitions' mean, which is the latency the views give.

source $::env(FLOW_DIR)/banteng/balance_procs.tcl

set partition_clock_pins [get_pins u_port*/clk_1g]
if {[llength $partition_clock_pins] != 4} {
  utl::error FLW 73 "the top has [llength $partition_clock_pins] partition clock pins, not 4"
}
# The partitions take clk_1g from a trunk of their own: a buffer at the centre of their four clock pins, one
# between each pair and one beside each pin, all in the band's rows. The tree builder balanced the pins against
# the top's registers with the views' latency, put delay buffers ahead of them and reached them 80 ps apart.
# The trunk reaches them as early as it can, and the top's registers are balanced to them below.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set block [ord::get_db_block]
set pins {}
foreach pin $partition_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax] $iterm]
}
set pins [lsort -integer -index 0 $pins]
set trunk_y [expr {[lindex $pins 0 1] + 1500}]
set centre [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2}]
set root [trunk_buffer clktrunk_root BUFx24_ASAP7_75t_L $centre $trunk_y [[$block findBTerm clk_1g] getNet]]
foreach side {west east} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
  set middle [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set branch [trunk_buffer clktrunk_$side BUFx24_ASAP7_75t_L $middle $trunk_y $root]
  foreach entry $pair {
    lassign $entry x y iterm
    set leaf [trunk_buffer clktrunk_[[$iterm getInst] getName] BUFx16f_ASAP7_75t_L $x $trunk_y $branch]
    $iterm disconnect
    $iterm connect $leaf
  }
}

# The clock port drives the trunk's root alone, and the top's own tree hangs below the root: the port's driving
# cell took 44 ps at SS into three loads and 55 um of wire. The trunk's nets keep twice the spacing. The kit's
# width tables allow no double width (M4 takes 0.024 or 0.12 um), and a trial with it ended in 30 RECTONLY
# violations on M4 and M5.
set port_net [[$block findBTerm clk_1g] getNet]
set root_net [[$block findInst clktrunk_root] findITerm Y]
set root_net [$root_net getNet]
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clktrunk_root"} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
create_ndr -name clock_trunk -spacing {*2}
foreach net [$block getNets] {
  if {[string match clktrunk_* [$net getName]] || $net eq $port_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# the builder's buffers that served only the partitions are left without loads. Only clock buffers go: the
# input port buffers are held, and the one at reg_addr[1], which has no load, stopped the release 1.1
# attempt's tree stage (ODB-0362) once the placement stage buffered every input.
set removed 0
while 1 {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 80 "partition clock pins on their own trunk; $removed idle tree buffers removed"
estimate_parasitics -placement

# The tree builder's clustering leaves a few registers on leaf nets far from them: in the release 1.1 run,
# cfg_rdata[110] hung 127 um from its leaf buffer, and the pins of that net had clock-pin slew up to 152.3 ps at
# TT after routing. A register more than 40 um from its leaf buffer moves to the nearest leaf net of its own
# branch, so that it stays behind the same clock gate and delay buffers.
proc rehang_stray_sinks {limit_um} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set strays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set branch [lindex [balance_branch_of [lindex $sinks 0]] 0]
    dict lappend leaves $branch $driver
    lassign [$driver getLocation] x y
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) > $limit_um * 1000} {
        lappend strays [list $iterm $branch [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
      }
    }
  }
  set moved 0
  foreach stray $strays {
    lassign $stray iterm branch distance
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set nearest ""
    foreach leaf [dict get $leaves $branch] {
      lassign [$leaf getLocation] x y
      set each [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$nearest eq "" || $each < [lindex $nearest 1]} {
        set nearest [list $leaf $each]
      }
    }
    lassign $nearest leaf nearest_distance
    if {$nearest_distance >= $distance - $limit_um * 500} {
      continue
    }
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    utl::info FLW 160 [format "%s moves from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] $old \
      [expr {$distance / 1000.0}] [[[$leaf findITerm Y] getNet] getName] [expr {$nearest_distance / 1000.0}]]
    incr moved
  }
  return $moved
}
utl::info FLW 160 "[rehang_stray_sinks 40] registers moved to a nearer leaf net"

set internal_latency [balance_internal_latency [lindex [block_libraries $corner] 0]]
utl::info FLW 74 "partition clock latency from its view: $internal_latency ps"
estimate_parasitics -placement
lassign [balance_branches clk_1g $partition_clock_pins $internal_latency] target taken
utl::info FLW 75 "$taken delay buffers taken out of the clk_1g tree"
# Input groups go onto early subtrees (early_tree.tcl). Flat timing takes clk_1g's skew across levels over every
# register of both levels, so the groups may lead only as far as the latest register of either level allows: the
# groups are built early, the rest of the tree is padded as before, and the groups are then trimmed to the
# latest arrival less the skew budget and a margin for routing.
source $::env(FLOW_DIR)/banteng/early_tree.tcl
set groups [early_register_groups]
set skip [dict create]
dict for {group entry} $groups {
  lassign $entry clock_port capture first
  utl::info FLW 203 "$group group on $clock_port: [llength $capture] capture registers, [llength $first] registers behind them"
  foreach name [concat $capture $first] {
    dict set skip $name 1
  }
}

estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 1 > /dev/null
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set built [dict create]
dict for {group entry} $groups {
  lassign $entry clock_port capture first
  dict set built $group [early_subtree $group [concat $capture $first] [expr {$target - 0.7 * $skew_across_levels}] \
    $buffer_master $buffer_master 24.5 38.0 20 120]
}
utl::info FLW 205 "[early_remove_idle_buffers] clock buffers left without loads removed"

# The rest is padded with the groups' subtrees held still, up to the partitions' latest registers less half a
# pad rather than to their mean: the skew across levels is set by the latest register of either level, and the
# groups' lead by the top's mean.
set partition_latest [expr {[tcl::mathfunc::max {*}[lmap pin $partition_clock_pins {balance_rise_arrival $pin}]] + $internal_latency + 20.0}]
set rest_target [expr {[llength $early_input_groups] ? $partition_latest - 12.0 : $target}]
utl::info FLW 212 [format "the rest of the top padded to %.1f ps, against the partitions' mean of %.1f ps" $rest_target $target]
set padded [balance_pad clk_1g $rest_target $buffer_master 24.5 $skip]
utl::info FLW 78 "$padded clock buffers put ahead of early clk_1g subtrees"

# In shift mode one tester clock drives clk_1g and clk_reg, and the register bridge's crossings are timed
# between them. clk_reg is padded up to clk_1g's target, so that the tree meets their hold and buffers don't.
set padded [balance_pad clk_reg $rest_target $buffer_master 24.5 $skip]
utl::info FLW 78 "$padded clock buffers put ahead of early clk_reg subtrees"

# each clock's latest register outside the groups, the partitions' own for clk_1g
estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 1 > /dev/null
set latest [dict create clk_1g $partition_latest]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[llength $clocks] != 1 || [[$inst getMaster] isBlock] || [dict exists $skip [$inst getName]]} {
    continue
  }
  set clock_name [get_name [lindex $clocks 0]]
  set arrival [balance_rise_arrival $pin]
  if {![dict exists $latest $clock_name] || $arrival > [dict get $latest $clock_name]} {
    dict set latest $clock_name $arrival
  }
}
dict for {group leaves} $built {
  set clock_port [lindex [dict get $groups $group] 0]
  set earliest [expr {[dict get $latest $clock_port] - $skew_across_levels + $early_margin_skew}]
  utl::info FLW 204 [format "%s group: latest %s register outside the groups at %.1f ps, group registers from %.1f ps" \
    $group $clock_port [dict get $latest $clock_port] $earliest]
  foreach pass {1 2} {
    lassign [early_trim $group $leaves $earliest $buffer_master 24.5] leaves changed
    utl::info FLW 206 "$group group, trim pass $pass: $changed pad buffers added or removed"
    estimate_parasitics -placement
    report_checks -path_delay min_max -group_path_count 1 > /dev/null
  }
  dict set built $group $leaves
}

# the reference register is taken again, and each group's lead checked against it
estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 1 > /dev/null
dict for {group entry} $groups {
  lassign $entry clock_port capture first
  set reference [lindex [at_mean_arrival $clock_port] end]
  set reference_arrival [balance_rise_arrival $reference]
  set arrivals [lmap name [concat $capture $first] {balance_rise_arrival [get_pins $name/CLK]}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set message [format "%s group: %d registers at %.1f to %.1f ps, mean %.1f, reference %s at %.1f ps, lead %.1f ps against %.1f" \
    $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
    [get_full_name $reference] $reference_arrival [expr {$reference_arrival - $mean}] [dict get $early_lead $corner]]
  if {$reference_arrival - $mean < [dict get $early_lead $corner]} {
    utl::warn FLW 207 $message
  } else {
    utl::info FLW 207 $message
  }
}
