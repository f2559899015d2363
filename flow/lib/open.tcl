source [file dirname [info script]]/kit.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

source $::env(FLOW_DIR)/$level/setup.tcl

# a hardened block comes as the abstract of its own level
proc block_libraries {corner} {
  global hardened_blocks build_dir
  set files {}
  foreach name $hardened_blocks {
    lappend files [file dirname $build_dir]/$name/$name.$corner.lib
  }
  return $files
}

set block_lefs {}
foreach name $hardened_blocks {
  lappend block_lefs [file dirname $build_dir]/$name/$name.lef
}

# repair stages see the slow and fast corners together
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach each $corners {
    foreach library [concat [cell_libraries $each] $macro_libraries [block_libraries $each]] {
      read_liberty -corner $each $library
    }
  }
} else {
  foreach library [concat [cell_libraries $corner] $macro_libraries [block_libraries $corner]] {
    read_liberty $library
  }
}
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
