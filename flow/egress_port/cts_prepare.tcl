# The divided clocks start 200 ps behind clk_1g, at the divider's register, inverter and clock mux. These stand
# in fast cells at the clk_1g pin, so that the divided trees reach their registers near clk_1g's own latency.
set block [ord::get_db_block]
set entry [[lindex [[$block findBTerm clk_1g] getBPins] 0] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set entry_y [expr {[$entry yMin] - 3000}]

set divider_cells {}
foreach inst [$block getInsts] {
  if {[string match *u_divider.clock_count* [$inst getName]]} {
    lappend divider_cells $inst
  } elseif {[string match *u_divider.u_mux_*.u_mux [$inst getName]]} {
    lappend divider_cells $inst
    foreach iterm [[[$inst findITerm A1] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend divider_cells [$iterm getInst]
      }
    }
  }
}
if {[llength $divider_cells] != 6} {
  utl::error FLW 140 "the divider has [llength $divider_cells] clock cells, not 6"
}

set offset [expr {-[llength $divider_cells] * 600}]
foreach inst $divider_cells {
  set master [[$inst getMaster] getName]
  regsub {^SDFHx[0-9]} $master SDFHx4 master
  regsub {^INVx[0-9]+} $master INVx4 master
  regsub {_75t_[RL]$} $master _75t_SL master
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setLocation [expr {$entry_x + $offset}] $entry_y
  $inst setPlacementStatus PLACED
  incr offset 1200
  utl::info FLW 141 "[$inst getName] is $master at the clock entry"
}
detailed_placement
