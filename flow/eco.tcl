source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routed.tcl
read_stage 6_route.odb

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

proc report_eco {stage} {
  set worst 0.0
  foreach row [corner_slacks] {
    lassign $row label setup total hold hold_total
    puts [format "eco %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $label $setup $total $hold $hold_total]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}

# The copy takes the time of writing, since file copy keeps the source's and make would then
# run the stage again every time.
proc keep_routed {reason} {
  global build
  file copy -force $build/6_route.odb $build/6_eco.odb
  file mtime $build/6_eco.odb [clock seconds]
  puts "eco: $reason, 6_eco.odb is 6_route.odb unchanged"
  exit
}

# pin shapes of each routed net
# a net keeps its wires unless a pin joins or leaves it or a pin's shape moves, so a resize
# that keeps the pins in place keeps the routing.
proc routed_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend terms [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# parasitics of the routed database
set copies [set_wires_aside $block]
define_process_corner -ext_model_index 0 X
extract $build/6_route.spef
read_parasitics $build/6_route.spef
put_wires_back $block $copies

# constraints of the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $build/6_route.spef
set worst [report_eco routed]

# electrical limits
# Extracted wires can put a few pins just past Liberty's 320 ps slew limit where the
# global-route estimate kept them under it.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $cap_violations capacitance violations on extracted parasitics"

# router markers
# The last marker set that the router stored is taken as the routed state.
set marker_nets {}
set categories {}
foreach category [$block getMarkerCategories] {
  if {[$category getSource] eq "DRT"} {
    lappend categories [list [$category getName] $category]
  }
}
if {[llength $categories]} {
  set category [lindex [lsort -dictionary -index 0 $categories] end 1]
  $category writeTR $reports/eco_markers.rpt
  set source [open $reports/eco_markers.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $source]] {
    if {$name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
  close $source
  puts "eco: [$category getMarkerCount] router markers in 6_route.odb ([$category getName]), on [llength $marker_nets] nets"
}

# setup margin for the kit update
# ECO_SETUP_MARGIN (ps) asks for that much setup slack at SS on every flop endpoint. The
# default of 30 ps covers the 28.5 ps that the kit-update trial calls for (its measured loss of
# 18.5 ps plus 10 ps); 0 turns the step off. An endpoint under it gets its clock later by delay
# buffers in front of its own CLK pin (useful skew), so that no cell of the data path changes.
# The buffers stay only if the flop then meets the margin on its data pin and on its outgoing
# paths, and keeps 5 ps of hold on its data and scan pins at every corner; otherwise they are
# taken out again and the endpoint is reported.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? double($::env(ECO_SETUP_MARGIN)) : 30.0}]
set skew_buffer BUFx2_ASAP7_75t_L
set skew_hold 5.0
set skew_plan {}
set skewed 0
set dbu [$block getDbUnitsPerMicron]
proc flop_slacks {flop} {
  return [list [get_property [get_pins $flop/D] slack_max] [get_property [get_pins $flop/QN] slack_max] \
    [get_property [get_pins $flop/D] slack_min] [get_property [get_pins $flop/SI] slack_min]]
}
set skew_endpoints {}
if {$setup_margin > 0.0} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  set skew_endpoints [lmap path $paths {get_property $path endpoint}]
  puts "eco: [llength $skew_endpoints] endpoints under the setup margin of $setup_margin ps at SS"
}

# clock pin slew
# the tree builder can hang a flop straight on a branch net above the leaves, whose far end then
# gives its clock pin more slew than sign-off allows at TT (60 ps). such a pin gets an SLVT
# buffer of its own beside it. the session has no TT view, so ECO_CLOCK_SLEW is the limit at SS,
# where clock slews are about 1.16 times those at TT (74.7 against 64.4 ps on run c4's pin).
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? double($::env(ECO_CLOCK_SLEW)) : 65.0}]
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match SDFH* [[$inst getMaster] getName]] && [get_property $pin slew_max] > $clock_slew_limit} {
    lappend slow_clock_pins $pin
  }
}
puts "eco: [llength $slow_clock_pins] flop clock pins over $clock_slew_limit ps of slew at SS"

if {$worst >= 0.0 && !$slew_violations && !$cap_violations && ![llength $marker_nets] && ![llength $skew_endpoints] \
    && ![llength $slow_clock_pins]} {
  keep_routed "no timing or electrical violation and no router marker"
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [routed_pins $block]
global_route -start_incremental

# buffers at slow clock pins, as planned above
# the flop's clock comes later by the buffer's delay, so hold is judged again below
set clock_buffers 0
foreach pin $slow_clock_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set flop [$inst getName]
  set clock_pin [$inst findITerm CLK]
  lassign [$clock_pin getAvgXY] found x y
  set slew [get_property $pin slew_max]
  insert_buffer -net [[$clock_pin getNet] getName] -load_pins [get_pins $flop/CLK] -buffer_cell BUFx2_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name core_clk_slew_$clock_buffers -net_name core_clk_slew_$clock_buffers
  incr clock_buffers
  puts [format "eco: %s: clock slew %.1f to %.1f ps at SS, setup %.1f ps outgoing, hold %.1f ps at D and %.1f ps at SI" \
    $flop $slew [get_property [get_pins $flop/CLK] slew_max] {*}[lrange [flop_slacks $flop] 1 3]]
}
if {$clock_buffers} {
  set worst [report_eco "clock buffers"]
}

# electrical and timing repair
# Hold buffers come from LVT and RVT only, as in routing. The margins only cover the change
# that rerouting the touched nets brings.
if {$slew_violations || $cap_violations} {
  repair_design -slew_margin 5 -cap_margin 5
}
if {$worst < 0.0} {
  set fast_cells [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $fast_cells
  repair_timing -hold -hold_margin 5
  unset_dont_use $fast_cells
  set_dont_use $dont_use
  repair_timing -setup -setup_margin 5
}

# useful skew for the setup margin, as planned above
if {[llength $skew_endpoints]} {
  foreach endpoint $skew_endpoints {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    set flop [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [get_property $endpoint lib_pin_name] ne "D"} {
      puts [format "eco: setup %.1f ps at %s, not a scan flop's data pin, left" \
        [get_property $endpoint slack_max] [get_full_name $endpoint]]
      continue
    }
    set pin [$inst findITerm CLK]
    set leaf [$pin getNet]
    lassign [$pin getAvgXY] found x y
    set before [flop_slacks $flop]
    set added {}
    while {[lindex [flop_slacks $flop] 0] < $setup_margin && [llength $added] < 3} {
      insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins $flop/CLK] -buffer_cell $skew_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name core_clk_skew_$skewed -net_name core_clk_skew_$skewed
      lappend added core_clk_skew_$skewed
      incr skewed
    }
    lassign [flop_slacks $flop] setup outgoing hold_d hold_si
    if {$setup < $setup_margin || $outgoing < $setup_margin || min($hold_d, $hold_si) < $skew_hold} {
      $pin disconnect
      $pin connect $leaf
      foreach name $added {
        set buffer [$block findInst $name]
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      puts [format "eco: %s: %d delay buffers gave setup %.1f ps, outgoing %.1f ps, hold %.1f and %.1f ps; taken out" \
        $flop [llength $added] $setup $outgoing $hold_d $hold_si]
      continue
    }
    dict set skew_plan $flop $added
    puts [format "eco: %s: setup %.1f to %.1f ps, outgoing %.1f to %.1f ps, hold %.1f to %.1f ps at D and %.1f to %.1f ps at SI, %d delay buffers" \
      $flop [lindex $before 0] $setup [lindex $before 1] $outgoing [lindex $before 2] $hold_d [lindex $before 3] $hold_si [llength $added]]
  }
  puts "eco: [dict size $skew_plan] flops clocked later by [expr {[llength [concat {*}[dict values $skew_plan]]]}] delay buffers for the setup margin of $setup_margin ps"
}

# placement of new and resized cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
place_changed $block $masters

# wires to route again
set pins_after [routed_pins $block]
set reroute {}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name] || [dict get $pins_after $name] ne $pins} {
    lappend reroute $name
  }
}
foreach name $marker_nets {
  if {$name ni $reroute} {
    lappend reroute $name
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, $resized resized, [llength $reroute] nets to route again"
if {![llength $reroute]} {
  keep_routed "repair changed no routed net"
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# detailed route
# The router stops after 20 passes. The markers left in the first routed run were all there
# from its 6th pass to its 64th, so passes beyond 20 only cost time.
route_eco $block $reports/eco_route.log $reports/eco_drc.rpt eco
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/antennas_eco.rpt

# Extraction drops the router's patches, so the database is written before it.
write_db $build/6_eco.odb

# timing after the ECO
extract $build/6_eco.spef
read_parasitics $build/6_eco.spef
report_eco after
dict for {flop added} $skew_plan {
  puts [format "eco: %s after: setup %.1f ps, outgoing %.1f ps, hold %.1f ps at D and %.1f ps at SI" $flop {*}[flop_slacks $flop]]
}
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations after the ECO"
puts "eco: $violations router violations"
