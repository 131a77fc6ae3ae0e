# worst setup paths of the final database in one mode at SS, with the exception that binds each
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routed.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $build/final.spef

report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
foreach row [corner_slacks] {
  puts [format "trace %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" {*}$row]
}
