read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

# west bank turned back to R0, so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# a transmit pin moved from the south edge to the north edge
set die [$block getDieArea]
foreach pin [[$block findBTerm tx_tlast] getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set left [$box xMin]
  set right [$box xMax]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $left [expr {[$die yMax] - $height}] $right [$die yMax]
}

# one scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(DATABASE)
