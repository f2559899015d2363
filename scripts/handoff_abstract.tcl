source flow/lib/kit.tcl
source scripts/handoff_ports.tcl

set handoff_root $::env(HANDOFF_ROOT)
set report [open $::env(REPORT) w]
set findings {}

# every LEF read, with the reader's warnings and errors collected
set abstracts [list $handoff_root/egress_port/egress_port.lef $handoff_root/banteng/banteng.lef]
utl::teeStringBegin
foreach lef [concat [list $technology_lef] $cell_lefs $macro_lefs $abstracts] {
  if {![file readable $lef]} {
    lappend findings "$lef is missing"
    continue
  }
  if {[catch {read_lef $lef} message]} {
    lappend findings "$lef: $message"
  }
}
set log [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log] {
  lappend findings "reading the LEFs: $line"
}

# each abstract's signal pins against its netlist's ports
foreach {level netlist} [list egress_port $handoff_root/egress_port/egress_port.v banteng $handoff_root/banteng/banteng.v] {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![file readable $netlist]} {
    lappend findings "$level: no abstract or no netlist"
    continue
  }
  set pins {}
  set supplies 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      incr supplies
      continue
    }
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set bits [port_bits [netlist_ports $netlist $level]]
  set matched 0
  foreach bit $bits {
    lassign $bit name direction
    if {![dict exists $pins $name]} {
      lappend findings "$level: netlist port $name has no abstract pin"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend findings "$level: $name is an $direction of the netlist and an [dict get $pins $name] of the abstract"
    } else {
      incr matched
    }
  }
  set names [lmap bit $bits {lindex $bit 0}]
  dict for {name direction} $pins {
    if {$name ni $names} {
      lappend findings "$level: abstract pin $name is not a netlist port"
    }
  }
  puts $report [format "%-12s abstract %4d signal pins, %d supply pins; netlist %4d ports; %4d match" $level \
                  [dict size $pins] $supplies [llength $bits] $matched]
}

# the top's netlist links against the kit and the partition's abstract
if {![llength $findings]} {
  if {[catch {
    read_verilog $handoff_root/banteng/banteng.v
    link_design banteng
  } message]} {
    lappend findings "banteng netlist does not link: $message"
  } else {
    set copies [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] egress_port]]
    puts $report "banteng netlist linked with $copies egress_port abstracts"
    if {$copies != 4} {
      lappend findings "$copies egress_port instances, four planned"
    }
  }
}

foreach finding $findings {
  puts $report "MISS $finding"
}
puts $report [expr {[llength $findings] ? "ABSTRACT FAIL" : "ABSTRACT PASS"}]
close $report
