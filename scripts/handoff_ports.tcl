# The top's port constraints of the functional mode, restated with every external delay at zero, so that
# each port's slack gives its own setup, hold or clock-to-output figure. The SDC itself counts its budgets
# from the mean clock arrival at the registers, which a timing model does not have.
set port_groups {
  inputs clk_1g {fab_tvalid fab_tdata[*] fab_tkeep[*] fab_tlast fab_tuser[*] tod_load tod_value[*] scan_in[*] core_rst_n}
  outputs clk_1g {fab_tready fab_port_ready[*] scan_out[*]}
  inputs clk_reg {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}
  outputs clk_reg {reg_ack reg_err reg_rdata[*] reg_irq}
}
foreach port {0 1 2 3} {
  lappend port_groups inputs tx${port}_clk tx${port}_tready
  lappend port_groups outputs tx${port}_clk "tx${port}_tvalid tx${port}_tdata[*] tx${port}_tkeep[*] tx${port}_tlast"
}

# Ports of a module in a netlist that write_verilog wrote: {name direction msb lsb}, with an empty
# range for a single bit.
proc netlist_ports {file_name module} {
  set handle [open $file_name r]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\w+\s+\w+\s*\(} $line]} break
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    }
  }
  close $handle
  return $ports
}

# every bit of a port list: {name direction}
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      lappend bits [list $name $direction]
      continue
    }
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      lappend bits [list "$name\[$index\]" $direction]
    }
  }
  return $bits
}

# launch to capture edge of a setup check, in ps
set clock_windows {clk_1g 1000 clk_reg 10000 tx0_clk 4000 tx1_clk 4000 tx2_clk 4000 tx3_clk 4000}

proc port_constraints {} {
  global port_groups

  # clocks
  create_clock -name clk_1g -period 1000 [get_ports clk_1g]
  create_clock -name clk_reg -period 10000 [get_ports clk_reg]
  foreach port {0 1 2 3} {
    create_generated_clock -name tx${port}_clk -source [get_ports clk_1g] -divide_by 4 [get_ports tx${port}_clk]
  }

  # functional mode
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  set_drive 0 [all_inputs]
  set_load 10 [all_outputs]

  # ports at zero delay
  foreach {direction clock patterns} $port_groups {
    set ports [get_ports $patterns]
    if {$direction eq "inputs"} {
      set_input_delay -clock $clock 0 $ports
    } else {
      set_output_delay -clock $clock 0 $ports
    }
  }

  # transmit transfers get the whole transmit period, as in the functional SDC
  set_multicycle_path -setup -start 4 -from [get_clocks clk_1g] -to [get_clocks tx*_clk]
  set_multicycle_path -hold -start 3 -from [get_clocks clk_1g] -to [get_clocks tx*_clk]
  set_multicycle_path -setup -end 4 -from [get_clocks tx*_clk] -to [get_clocks clk_1g]
  set_multicycle_path -hold -end 3 -from [get_clocks tx*_clk] -to [get_clocks clk_1g]

  # resets are asserted at any time, so only the release is checked
  set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
}

# Clock reconvergence pessimism removed from one path's slack, in ps, as the timer reports it. A report
# without the figure stops the session.
proc path_credit {path_end} {
  sta::set_report_path_format json
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  set text [sta::redirect_string_end]
  sta::set_report_path_format full
  if {![regexp {"crpr": (-?[0-9.]+(?:e[-+][0-9]+)?)} $text -> credit]} {
    error "no reconvergence figure in the report of a path to [get_full_name [$path_end pin]]"
  }
  return [expr {abs($credit) * 1e12}]
}

# One line a port and figure: setup and hold for an input, latest and earliest clock-to-output for an
# output, and the path's reconvergence credit. An output on a transmit port is counted from its forwarded
# clock at the port. A port can reach endpoints in several path groups (core_rst_n has clk_1g registers
# and clk_reg recovery checks), so the paths are sorted by slack and the worst is taken.
proc write_port_figures {file_name} {
  global port_groups clock_windows
  set file [open $file_name w]
  foreach {direction clock patterns} $port_groups {
    set window [dict get $clock_windows $clock]
    foreach port [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]] {
      foreach delay {max min} {
        if {$direction eq "inputs"} {
          set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
          set figure [expr {$delay eq "max" ? "setup" : "hold"}]
        } else {
          set paths [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
          set figure [expr {$delay eq "max" ? "output_max" : "output_min"}]
        }
        if {![llength $paths]} {
          puts $file [format "%-18s %-10s %-8s %s" $port $figure $clock none]
          continue
        }
        set path_end [lindex $paths 0]
        set slack [get_property $path_end slack]
        switch $figure {
          setup { set value [expr {$window - $slack}] }
          hold { set value [expr {-$slack}] }
          output_max { set value [expr {$window - $slack}] }
          output_min { set value $slack }
        }
        puts $file [format "%-18s %-10s %-8s %.2f %.2f" $port $figure $clock $value [path_credit $path_end]]
      }
    }
  }
  close $file
}
