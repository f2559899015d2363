read_db $::env(SOURCE_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# every other RVT logic cell swapped for its SLVT twin
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_R$} $name -> base]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# the core cut to two thirds of its height
set core [$block getCoreArea]
$block setCoreArea [odb::Rect dense_core [$core xMin] [$core yMin] [$core xMax] \
                      [expr {[$core yMin] + 2 * [$core dy] / 3}]]

write_db $::env(DATABASE)
