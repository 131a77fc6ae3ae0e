# global route of a placed database, to judge a floorplan by its congestion and timing at SS
# before the clock tree is built. writes probe.odb for the pictures.
source [file dirname [info script]]/setup.tcl
read_stage 4_place.odb
set reports $build/reports
file mkdir $reports

estimate_parasitics -placement
puts [format "probe placement: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [expr {1e12 * [sta::worst_slack_scene slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $reports/probe_endpoints.rpt

# the routing stage's layer adjustments
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.20
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/probe_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "probe global route: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [expr {1e12 * [sta::worst_slack_scene slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]]
write_db $build/probe.odb
