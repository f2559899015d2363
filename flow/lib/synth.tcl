yosys -import
source [file dirname [info script]]/kit.tcl

set level $::env(LEVEL)
set output_dir $::env(OUTPUT_DIR)
file mkdir $output_dir
source $::env(FLOW_DIR)/$level/setup.tcl

set libraries [concat [cell_libraries SS] $macro_libraries]
foreach library $libraries {
  read_liberty -overwrite -setattr liberty_cell -lib $library
}

set slang_args [list -D SYNTHESIS --top $level --ignore-assertions]
foreach master [concat $macro_masters $hardened_blocks] {
  lappend slang_args --blackboxed-module $master
}

# parameter override for the digit study only
if {[info exists ::env(GHASH_DIGIT)] && $::env(GHASH_DIGIT) ne ""} {
  lappend slang_args -G GHASH_DIGIT=$::env(GHASH_DIGIT)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# The synth script step by step, with don't-care optimizations off. A register without reset starts at any
# value, so one that only loads a constant, or loads what another loads, stays a flop of its own. State machines
# keep their encoding and read registers stay out of the memories, so every flop remains a register of the RTL.
hierarchy -check -top $level
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
abc
opt -fast -keepdc

# each flop takes the name of its register bit, and its output wire the cell type as a suffix
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $liberty_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set abc_args {}
foreach library [cell_libraries SS] {
  lappend abc_args -liberty $library
}
# ABC recovers area on every path shorter than its target, so the target stays below the period
set template [open [file dirname [info script]]/abc_delay.script]
set script [open $output_dir/abc.script w]
puts $script [string map [list {{D}} $::env(ABC_DELAY)] [read $template]]
close $script
close $template
abc -D $::env(ABC_DELAY) -script $output_dir/abc.script {*}$abc_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# a hardened block is linked by name from its abstract, which takes no parameters
foreach block $hardened_blocks {
  yosys setparam -unset GHASH_DIGIT t:$block
}

tee -o $output_dir/synth_check.rpt check -assert -mapped
set stat_args {}
foreach library $libraries {
  lappend stat_args -liberty $library
}
tee -o $output_dir/synth_stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $output_dir/synth.v
