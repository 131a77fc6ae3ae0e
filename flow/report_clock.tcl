set_thread_count 4

set root [file normalize [file dirname [info script]]/..]
source $root/flow/routed.tcl
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$root/build/mamey_tex/5_cts.odb"}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "$root/constraints/func.sdc"}]
set insertion_limit 350.0
set skew_limit 80.0

proc stop {message} {
  puts "clock report: FAILED, $message"
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
foreach file [list $database $sdc $platform/setRC.tcl] {
  if {![file exists $file]} {
    stop "no $file"
  }
}

# slow corner only, read as the flow reads it
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
source $platform/liberty_suppressions.tcl

read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
# An extracted SPEF is used when one is given, else the placement estimate with the flow's
# clock wire layer.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    stop "no $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# sinks of core_clk
set block [ord::get_db_block]
set sinks {}
foreach sink [clock_pins $block] {
  lassign $sink kind inst pin
  lappend sinks [list $kind [get_pins [$inst getName]/$pin]]
}

# late rise arrival at each sink, kept when its clock is core_clk
report_worst_slack -max
set arrivals {flops {} gates {} macros {}}
set unclocked {}
foreach sink $sinks {
  lassign $sink kind pin
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {![regexp {\mcore_clk\M} [$path tag]]} {
    continue
  }
  dict lappend arrivals $kind [list [expr {1e12 * [$path arrival]}] [get_full_name $pin]]
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] sinks have no clock arrival, for example [lindex $unclocked 0]"
}

# table
set all {}
puts "clock report: core_clk at SS with propagated clocks, parasitics $parasitics"
puts "clock report: database $database"
puts [format "%-8s %6s %10s %10s %10s  %s" sinks count "min ps" "max ps" "spread ps" "latest"]
foreach kind {flops gates macros} {
  set sorted [lsort -real -index 0 [dict get $arrivals $kind]]
  if {![llength $sorted]} {
    stop "no $kind on core_clk"
  }
  set first [lindex $sorted 0 0]
  set last [lindex $sorted end 0]
  puts [format "%-8s %6d %10.1f %10.1f %10.1f  %s" $kind [llength $sorted] $first $last [expr {$last - $first}] [lindex $sorted end 1]]
  lappend all {*}$sorted
}
set sorted [lsort -real -index 0 $all]
set insertion_min [lindex $sorted 0 0]
set insertion_max [lindex $sorted end 0]
puts [format "%-8s %6d %10.1f %10.1f %10.1f  %s" all [llength $sorted] $insertion_min $insertion_max \
  [expr {$insertion_max - $insertion_min}] [lindex $sorted end 1]]

# Skew is judged between register clock pins (flops and SRAMs). A clock gate's CLK pin sits
# one gate delay ahead of its own flops by design, so gates count for insertion only.
set registers [lsort -real -index 0 [concat [dict get $arrivals flops] [dict get $arrivals macros]]]
set skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
puts [format "clock report: flops and macros spread %.1f ps, from %.1f to %.1f ps" \
  $skew [lindex $registers 0 0] [lindex $registers end 0]]

# The figures above carry the SDC's late derate, as timing does. The latest sink without it is
# printed for comparison only.
unset_timing_derate
report_worst_slack -max
set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [lindex $sorted end 1]] vertices] 0] rise max]
puts [format "clock report: without derates the latest sink is at %.1f ps" [expr {1e12 * [$path arrival]}]]

set macros [llength [dict get $arrivals macros]]
if {$macros != 8} {
  stop "$macros SRAM clock pins on core_clk, expected 8"
}
set verdict passed
if {$insertion_max > $insertion_limit} {
  puts [format "clock report: insertion %.1f ps exceeds %.0f ps" $insertion_max $insertion_limit]
  set verdict FAILED
}
if {$skew > $skew_limit} {
  puts [format "clock report: skew %.1f ps exceeds %.0f ps" $skew $skew_limit]
  set verdict FAILED
}
puts [format "clock report: %s, insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $verdict $insertion_min $insertion_max $insertion_limit $skew $skew_limit]
exit [expr {$verdict eq "passed" ? 0 : 1}]
