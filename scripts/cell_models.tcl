yosys -import
source flow/lib/kit.tcl
set output $::env(CELL_MODELS)

# zero-delay models of every cell from its Liberty function
set clock_gates {}
foreach library [cell_libraries TT] {
  read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $library
  set text [exec zcat -f $library]
  lappend clock_gates {*}[regexp -all -inline {cell \((ICG\w+)\)} $text]
}
write_verilog -noattr $output

# Yosys reads no statetable, so each clock gate gets its latch here.
set file [open $output a]
foreach {match name} $clock_gates {
  puts $file "module $name (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"
}

# taps, fill and decap have no Liberty view and no signal pins
foreach lef $cell_lefs {
  set text [exec cat $lef]
  foreach {match name} [regexp -all -inline {MACRO ((?:TAPCELL|FILLER|DECAP)\w*)} $text] {
    puts $file "module $name ();\nendmodule\n"
  }
}
close $file
