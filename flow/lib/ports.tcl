# Every digital port meets a buffer before any logic, register or partition pin. Repair gives most inputs one
# of their own, and this puts one on each of the rest, beside its pin. Clock ports keep the tree's root
# buffer. test_mode, held in both modes, gets one as well. These buffers, and those that repair had already
# put at a port, are kept from later repair, which could otherwise take them out again.
proc buffer_bare_inputs {buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set inserted 0
  set buffers {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend buffers [[lindex $iterms 0] getInst]
      continue
    }

    set name [string map {[ _ ] ""} [$port getName]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block port_net_$name]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
    utl::info FLW 130 "[$port getName] gets a buffer at its pin"
    incr inserted
  }
  # global_connect leaves out a dont_touch cell
  global_connect
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  utl::info FLW 131 "$inserted input ports buffered"
  return $inserted
}

# An output port is driven by a buffer of its own. At the top, the partitions' transmit and scan outputs and
# the forwarded clocks ran straight from the partition's pin to the port (302 ports): each gets a buffer
# beside its pin, in the transmit strip or at the west edge. The forwarded clock and its data take the same
# buffer, so that their timing at the port moves together.
proc buffer_bare_outputs {buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set inserted 0
  set buffers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$port getIoType] ne "OUTPUT"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
        && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend buffers [[lindex $iterms 0] getInst]
      continue
    }

    set name [string map {[ _ ] ""} [$port getName]]
    set box [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block port_net_$name]
    $port_net setSigType [$net getSigType]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend buffers $buffer
    utl::info FLW 132 "[$port getName] gets a buffer at its pin"
    incr inserted
  }
  global_connect
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  utl::info FLW 133 "$inserted output ports buffered"
  return $inserted
}
