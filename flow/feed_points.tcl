# prints the [power] sources of signoff/mamey_tex.toml: points 40 um apart along every M9
# supply stripe, centred on it, where the parent grid is expected to feed the block
read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 40.0

foreach net {VDD VSS} {
  set points {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set low [expr {double([$box yMin]) / $dbu}]
      set high [expr {double([$box yMax]) / $dbu}]
      set count [expr {int(($high - $low) / $pitch) + 1}]
      set first [expr {($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0}]
      for {set i 0} {$i < $count} {incr i} {
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$first + $i * $pitch}]]
      }
    }
  }
  puts "sources.$net = \[[join [lsort -dictionary $points] {, }]\]"
}
