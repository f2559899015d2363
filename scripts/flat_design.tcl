source flow/lib/kit.tcl

# A file that is named but missing stops the session, so that the check fails instead of
# measuring less. The word none stands for parasitics that do not exist yet.
proc input_file {name} {
  set path $::env($name)
  if {$path ne "none" && ![file readable $path]} {
    error "$name: $path does not exist"
  }
  return $path
}

proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Both levels' netlists linked flat, the top's parasitics and each copy's own. Returns the copies.
proc read_flat_design {corner top_netlist partition_netlist top_parasitics partition_parasitics} {
  global macro_libraries
  suppress_msg 1212
  foreach library [concat [cell_libraries $corner] $macro_libraries] {
    read_liberty $library
  }
  read_verilog $top_netlist
  read_verilog $partition_netlist
  link_design banteng

  set copies [lsort [lmap cell [get_cells -filter "ref_name == egress_port" *] {get_full_name $cell}]]
  if {[llength $copies] != 4} {
    error "[llength $copies] egress_port instances in $top_netlist, four planned"
  }
  if {$top_parasitics ne "none" && $partition_parasitics ne "none"} {
    read_parasitics $top_parasitics
    foreach copy $copies {
      read_parasitics $partition_parasitics -path $copy
    }
  }
  return $copies
}

# Loaded drivers without parasitics. A driver without loads, such as an unread input port, has no
# net to extract.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend unannotated $name
  }
  return $unannotated
}
