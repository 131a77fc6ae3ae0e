source [file dirname [info script]]/setup.tcl
read_db $build/final.odb

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# router check
# A bare check also marks shapes on the lines between its tiles of seven global-routing cells,
# and those markers are false. The count off those lines is the one to judge.
drt::check_drc -output_file $reports/final_drc.rpt
set source [open $reports/final_drc.rpt]
set text [read $source]
close $source

set grid [[$block getGCellGrid] getGridX]
set tile [expr {7.0 * ([lindex $grid 1] - [lindex $grid 0]) / [$block getDbUnitsPerMicron]}]
set markers 0
set off_lines 0
foreach {match low high} [regexp -all -inline {bbox = \(([^)]*)\) - \(([^)]*)\)} $text] {
  incr markers
  set on_line 0
  foreach value [split "$low,$high" ,] {
    if {abs($value - round($value / $tile) * $tile) < 0.04} {
      set on_line 1
    }
  }
  if {!$on_line} {
    incr off_lines
  }
}
puts [format "drc: %d router check markers, %d off the checker's tile lines (%.2f um)" $markers $off_lines $tile]
