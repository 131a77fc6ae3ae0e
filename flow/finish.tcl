source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routed.tcl

# the kit-update ECO finishes its own routed database with this script
read_stage [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "6_eco.odb"}]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# fill
# Plain fillers only, in each flavour, since a gap takes the implant of its neighbours. Decap
# cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# checks
# The router's own checker runs in a session of its own on final.odb (flow/drc.tcl), since it
# took 35 GB on this block and the extraction below would stack on top of it.
check_placement -verbose
check_antennas -report_file $reports/antennas_final.rpt

# database, DEF and netlist
# Extraction drops the router's patches from the database, so both are written before it.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/final.v

# parasitics
# One set of extraction rules serves both corners, so one SPEF does.
define_process_corner -ext_model_index 0 X
extract $build/final.spef
read_parasitics $build/final.spef

# constraints of the built tree
# The SDC sets port loads, which are timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $build/final.spef

# timing
foreach row [corner_slacks] {
  puts [format "finish timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" {*}$row]
}
puts "finish: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast -fields {slew capacitance fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_clock_skew -setup
report_clock_skew -hold
report_design_area
