set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/placed.odb"}]
source flow/lib/kit.tcl
source flow/$level/setup.tcl

# targets of the floorplan
set plan {
  egress_port {utilization 0.58 top_layer M6 chains 8 halo 2.0}
  banteng {utilization 0.15 top_layer M7 chains 4 halo 2.0 own_area 4649.0}
}
set misses 0
proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$tech getDbUnitsPerMicron]
set top_routing_level [[$tech findLayer $top_routing_layer] getRoutingLevel]

# A top built to an area limit is planned on its outline: its own cells and memories over the core outside
# the partitions, and 1.08 um halos (four rows) where 2 um halos would leave the memory column narrower than
# the widest memory.
set reasons {}
if {$level eq "banteng" && $die_area_limit ne ""} {
  set free_area [expr {double([$core dx]) * [$core dy]}]
  set boxes {}
  set memory_width 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $hardened_blocks} {
      set box [$inst getBBox]
      set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
      regexp {(\d+)$} [$inst getName] -> port
      dict set boxes $port $box
    } elseif {[$master isBlock]} {
      set memory_width [expr {max($memory_width, [$master getWidth])}]
    }
  }
  set planned [expr {round(100 * [dict get $plan $level own_area] / ($free_area / $dbu / $dbu)) / 100.0}]
  dict set plan $level utilization $planned
  dict set reasons utilization [format "the planned %.0f um2 of own cells and memories over the %.0f um2 of core outside the partitions at a die area limit of %s um2" \
    [dict get $plan $level own_area] [expr {$free_area / $dbu / $dbu}] $die_area_limit]
  set column [expr {([[dict get $boxes 2] xMin] - [[dict get $boxes 1] xMax]) / double($dbu) - 4 * (2.0 - $macro_halo)}]
  if {$column < $memory_width / double($dbu) + 4.0} {
    dict set plan $level halo 1.08
    dict set reasons halo [format "with 2 um halos the memory column would be %.2f um, narrower than the %.2f um memory and its halos" \
      $column [expr {$memory_width / double($dbu) + 4.0}]]
  }
}

foreach {name value} [list utilization $target_utilization top_layer $top_routing_layer \
                        chains $chain_count halo $macro_halo] {
  set wanted [dict get $plan $level $name]
  if {[string is double -strict $value] ? abs($wanted - $value) > 1e-3 : $wanted ne $value} {
    miss "setting $name is $value, the plan says $wanted[expr {[dict exists $reasons $name] ? ", from [dict get $reasons $name]" : ""}]"
  }
}
if {$supply_pin_layer ne [dict get $plan $level top_layer]} {
  miss "supply pins on $supply_pin_layer"
}

# utilization, with scan flops counted at their planned area
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[string match SDFH* [$master getName]]} {
    set used [expr {$used + $scan_flop_area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set used [expr {$used + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$level eq "banteng"} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "egress_port"} {
      set box [$inst getBBox]
      set core_area [expr {$core_area - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      set used [expr {$used - double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.3f (target %.2f)" $utilization $target_utilization]
if {abs($utilization - $target_utilization) > 0.03} {
  miss [format "utilization %.3f is more than 3 points from %.2f" $utilization $target_utilization]
}

# macros: orientation, flush corners and keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set west [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]}]
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      miss "$name is [$inst getOrient], its pins must face inwards ($expected)"
    }
    # the banks stand on the 48 nm M4 grid, up to one track below the core's top
    set gap [expr {[$core yMax] - [$box yMax]}]
    if {$gap < 0 || $gap >= 48 || ($west ? [$box xMin] != [$core xMin] : [$box xMax] != [$core xMax])} {
      miss "$name is not flush with the core's northern corner"
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      miss "[$other getName] lies in the keep-out of $name"
      break
    }
  }
}

# pin sides and layers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_routing_level} {
        miss "$name is on [$layer getName], above $top_routing_layer"
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} {
          miss "supply pin $name is on [$layer getName]"
        }
        continue
      }
      set side [expr {[$shape yMax] == [$die yMax] ? "north" : [$shape yMin] == [$die yMin] ? "south" :
                      [$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" : "inside"}]
      set expected [pin_side $name]
      if {$side ne $expected} {
        miss "$name is on the $side edge, planned $expected"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing_level} {
        miss "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}

# scan chains, as recorded and as connected through any buffers that repair added
proc root_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set chain_file $build_dir/scan_chains.tsv
set file [open $chain_file]
gets $file
set chains {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain position instance cell domain
  dict lappend chains $chain [list $instance $cell $domain]
}
close $file
if {[dict size $chains] != $chain_count} {
  miss "[dict size $chains] scan chains, planned $chain_count"
}
set chained {}
set lengths {}
dict for {chain elements} $chains {
  set port [expr {$chain_first_port + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set domain ""
  set length 0
  foreach element $elements {
    lassign $element instance cell element_domain
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      miss "chain $chain: $instance is not in the design"
      break
    }
    dict set chained $instance 1
    set input [expr {[string match SDFH* $cell] ? "SI" : [string match DLL* $cell] ? "D" : "A"}]
    if {[root_net [[$inst findITerm $input] getNet]] ne [root_net $net]} {
      miss "chain $chain: $instance/$input is not driven by the element before it"
      break
    }
    if {[string match SDFH* $cell]} {
      if {$domain ne "" && $element_domain ne $domain} {
        miss "chain $chain changes clock domain at $instance without a lockup latch"
      }
      if {[regexp {meta} $instance] && [lindex $elements end-1] eq $element} {
        miss "chain $chain ends on the synchronizer stage $instance"
      }
      set domain $element_domain
      incr length
    } elseif {[string match DLL* $cell]} {
      set domain ""
    }
    set net [[$inst findITerm [expr {[string match SDFH* $cell] ? "QN" : [string match DLL* $cell] ? "Q" : "Y"}]] getNet]
  }
  if {[root_net [[$block findBTerm "scan_out\[$port\]"] getNet]] ne [root_net $net]} {
    miss "chain $chain does not end on scan_out\[$port\]"
  }
  lappend lengths $length
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} {
    miss "scan flop [$inst getName] is in no chain"
  }
  if {[string match DFFHQN* $master]} {
    miss "[$inst getName] is a flop without scan"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "chain lengths differ: $lengths"
}
puts "scan chains of [join $lengths {, }] flops"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
