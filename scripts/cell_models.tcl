yosys -import
source flow/lib/kit.tcl

# zero-delay models of the kit's cells from their Liberty functions, and the list of files read
set libraries [cell_libraries TT]
foreach library $libraries {
  read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $library
}
write_verilog -noattr $::env(CELL_MODELS)

set file [open $::env(CELL_LIBRARIES) w]
puts $file [join $libraries \n]
close $file
