# The flow's scan_replace fails on this kit, so each plain flop is rebuilt as its scan twin
# under the same name. Its scan input stays open until the chains are stitched.
proc replace_scan_flops {enable_port} {
  global flop_cell scan_flop_cell
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_flop_cell]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flop_cell} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  utl::info FLW 20 "$count flops replaced by $scan_flop_cell"
}

# The clock source of a flop: the first driver, going back from its clock pin, that is not
# a clock gate, buffer or inverter (a clock mux or a port).
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}

# the tie cells and buffers that drove a scan output in the RTL
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} return
  set inst [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# The clock gate that a flop's clock comes through first, going back from its clock pin, or "" for a flop
# that no gate drives.
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Chains are cut from one list of scan flops, sorted by clock domain, then by clock gate, and then in a
# serpentine of horizontal bands. The gates' branches of the tree lie tens of ps apart: stitched across them by
# location alone, 578 of the partition's scan links held a hold buffer each (launch on the parser's gated branch
# at 181 ps, capture on the cipher's at 219 ps, at FF), and hold buffers took the routed utilization to 61.0%
# against 58% within 3 points. A lockup latch on the launching flop's clock is put wherever a chain
# changes domain. Chain i runs from scan_in[first_port + i] to a buffer on scan_out[first_port + i].
# Flops named in segments (instance name to label) come ahead of the rest of their domain, one contiguous run
# per label, so that a chain enters and leaves a group on an early subtree once. A chain never ends on a
# synchronizer's first stage, which fails the crossing check once the chain's output is timed.
proc stitch_scan_chains {chain_count first_port chain_file {segments {}}} {
  global scan_flop_cell lockup_cell
  set block [ord::get_db_block]
  set band_height 5400
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    set segment [expr {[dict exists $segments [$inst getName]] ? [dict get $segments [$inst getName]] : "~"}]
    lappend flops [list [clock_domain $inst] [clock_gate $inst] $band $key [$inst getName] $inst $segment]
  }
  set domain_size {}
  foreach flop $flops {
    dict incr domain_size [lindex $flop 0]
  }
  set flops [lsort -integer -index 3 $flops]
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -index 1 $flops]
  set flops [lsort -index 6 $flops]
  set flops [lsort -index 0 $flops]
  set flops [lsort -command [list apply {{sizes a b} {
    expr {[dict get $sizes [lindex $b 0]] - [dict get $sizes [lindex $a 0]]}
  }} $domain_size] $flops]

  set latch_master [[ord::get_db] findMaster $lockup_cell]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set total [llength $flops]

  # each labelled run must stay inside one chain
  set chain_of [dict create]
  for {set index 0} {$index < $total} {incr index} {
    set segment [lindex $flops $index 6]
    if {$segment eq "~"} continue
    set chain [expr {$index * $chain_count / $total}]
    while {$chain + 1 < $chain_count && ($chain + 1) * $total / $chain_count <= $index} {
      incr chain
    }
    dict set chain_of $segment $chain 1
  }
  dict for {segment chains} $chain_of {
    if {[dict size $chains] > 1} {
      utl::error FLW 22 "scan segment $segment spans chains [dict keys $chains]"
    }
  }
  set file [open $chain_file w]
  puts $file "chain\tposition\tinstance\tcell\tdomain"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set port [expr {$first_port + $chain}]
    set source_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set source_domain ""
    set source_inst ""
    set position 0
    set chain_flops [lrange $flops $first $last]
    set end [expr {[llength $chain_flops] - 1}]
    if {[regexp {\.meta(\\?\[0\\?\])?$} [lindex $chain_flops $end 4]]} {
      for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
        set flop [lindex $chain_flops $other]
        if {[lindex $flop 0] eq [lindex $chain_flops $end 0] && ![regexp {\.meta} [lindex $flop 4]]} {
          utl::info FLW 21 "chain $chain ends on [lindex $flop 4] in place of the synchronizer stage [lindex $chain_flops $end 4]"
          set chain_flops [lreplace $chain_flops $other $other [lindex $chain_flops $end]]
          set chain_flops [lreplace $chain_flops $end $end $flop]
          break
        }
      }
    }
    foreach flop $chain_flops {
      lassign $flop domain gate band key name inst segment
      if {$source_domain ne "" && $domain ne $source_domain} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$position"]
        $latch setLocation {*}[$source_inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$source_inst findITerm CLK] getNet]
        set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
        [$latch findITerm Q] connect $source_net
        puts $file "$chain\t$position\t[$latch getName]\t$lockup_cell\t$source_domain"
        incr position
      }
      [$inst findITerm SI] connect $source_net
      puts $file "$chain\t$position\t$name\t[[$inst getMaster] getName]\t$domain"
      incr position
      set source_net [[$inst findITerm QN] getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
        [$inst findITerm QN] connect $source_net
      }
      set source_domain $domain
      set source_inst $inst
    }

    set output [$block findBTerm "scan_out\[$port\]"]
    set tie_net [$output getNet]
    $output disconnect
    remove_unloaded $tie_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$source_inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    set output_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $output_net
    $output connect $output_net
    puts $file "$chain\t$position\t[$buffer getName]\tBUFx2_ASAP7_75t_R\tscan_out\[$port\]"
  }
  close $file
  global_connect
}
