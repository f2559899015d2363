source [file dirname [info script]]/kit.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

source $::env(FLOW_DIR)/$level/setup.tcl

# a hardened block comes as the abstract of its own placed level
set block_libraries {}
set block_lefs {}
foreach name $hardened_blocks {
  lappend block_libraries [file dirname $build_dir]/$name/$name.$corner.lib
  lappend block_lefs [file dirname $build_dir]/$name/$name.lef
}

foreach library [concat [cell_libraries $corner] $macro_libraries $block_libraries] {
  read_liberty $library
}
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
