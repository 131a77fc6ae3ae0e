set root [file normalize [file dirname [info script]]/..]
set database [expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : "$root/build/mamey_tex/5_cts.odb"}]
set slvt_limit 28.0

if {![file exists $database]} {
  puts "vt report: FAILED, no $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells by flavour
# Taps and fillers are physical only and are left out of the count, as the flow counts.
set cells 0
set cell_area 0.0
set macro_area 0.0
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {!$cells} {
  puts "vt report: FAILED, no standard cells in $database"
  exit 1
}
if {[llength $unknown]} {
  puts "vt report: FAILED, [llength $unknown] cells of no known flavour, for example [lindex $unknown 0]"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set share [expr {100.0 * [dict get $counts SL] / $cells}]

puts "vt report: $database"
puts [format "%-22s %10s %8s" item value share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "%-22s %10d %7.1f%%" "$label cells" [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts [format "%-22s %10d" "standard cells" $cells]
puts [format "%-22s %10.1f" "cell area, um2" $cell_area]
puts [format "%-22s %10.1f" "macro area, um2" $macro_area]
puts [format "%-22s %10.1f" "core area, um2" $core_area]
puts [format "%-22s %9.1f%%" "utilization" $utilization]

if {$share > $slvt_limit} {
  puts [format "vt report: FAILED, SLVT is %.1f%% of %d cells, above %.0f%%" $share $cells $slvt_limit]
  exit 1
}
puts [format "vt report: passed, SLVT is %.1f%% of %d cells (limit %.0f%%), utilization %.1f%%" $share $cells $slvt_limit $utilization]
