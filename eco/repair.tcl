source [file dirname [info script]]/setup.tcl
source $root/flow/routed.tcl
read_stage 1_swap.odb

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set source [open $kit/banned.txt]
set banned [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $source] {}]]
close $source
if {![llength $banned]} {
  error "$kit/banned.txt lists no master"
}

set skew_limit 72.0
set insertion_limit 350.0

proc report_repair {stage} {
  foreach row [corner_slacks] {
    puts [format "repair %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage {*}$row]
  }
  puts "repair $stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# clock arrivals at SS
proc clock_sinks {} {
  global block
  report_worst_slack -max -digits 1 > /dev/null
  set sinks {}
  foreach sink [clock_pins $block] {
    lassign $sink kind inst term
    set pin [get_pins [$inst getName]/$term]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq "" || ![regexp {\mcore_clk\M} [$path tag]]} {
      continue
    }
    set arrival [expr {1e12 * [$path arrival]}]
    lappend sinks [list $kind $arrival [[$inst findITerm $term] getNet]]
  }
  return $sinks
}

# Insertion counts every sink. Skew counts the flops and SRAMs only, as in the flow's clock
# report, since a clock gate sits one gate delay ahead of its flops by design.
proc clock_figures {sinks} {
  set all {}
  set registers {}
  foreach sink $sinks {
    lappend all [lindex $sink 1]
    if {[lindex $sink 0] ne "gates"} {
      lappend registers [lindex $sink 1]
    }
  }
  set latest [tcl::mathfunc::max {*}$all]
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  return [list $latest $skew]
}

# parasitics of the swapped database
set copies [set_wires_aside $block]
define_process_corner -ext_model_index 0 X
extract $build/1_swap.spef
put_wires_back $block $copies

# constraints of the built tree
# The placement estimate comes first so that the nets of moved cells, which lost their wires
# in the swap, have a wire model. Every other net takes its extracted parasitics, and nets
# that repair changes are estimated again from placement.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_parasitics $build/1_swap.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $build/1_swap.spef
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || ![llength [$net getITerms]]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  est::estimate_parasitic_net [get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  incr unrouted
}
sta::delays_invalid
puts "repair: $unrouted nets without wires take the placement estimate"
report_repair swapped
lassign [clock_figures [clock_sinks]] latest skew
puts [format "repair swapped: clock insertion %.1f ps, skew %.1f ps" $latest $skew]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# electrical and timing repair
# No pin swaps, clones or buffer removal, so that the netlist stays close to the routed one.
# Setup is first repaired by sizing alone, and buffers are allowed only if a miss remains.
# Hold buffers come from LVT and RVT only, as in routing. The margins only cover the change
# that rerouting the touched nets brings.
set repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set fast_cells [get_lib_cells *_ASAP7_75t_SL]
proc repair_setup_hold {} {
  global repair_options fast_cells dont_use
  repair_timing -setup -setup_margin 5 -skip_buffering {*}$repair_options
  if {1e12 * [sta::worst_slack_scene slow max] < 5.0} {
    repair_timing -setup -setup_margin 5 {*}$repair_options
  }
  set_dont_use $fast_cells
  repair_timing -hold -hold_margin 5 {*}$repair_options
  unset_dont_use $fast_cells
  set_dont_use $dont_use
}
repair_design -slew_margin 5 -cap_margin 5
repair_setup_hold
report_repair repaired

# clock tree
# Skew is mended by delaying early branches. A branch is delayed at its root, the highest
# clock net whose registers all arrive early enough that one more buffer (taken as 20 ps at
# SS) keeps them before the latest register. The buffer is the net's own driver master, or the
# tree's leaf buffer below a clock gate. Insertion cannot be lowered this way and is reported
# only.
set clock_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set sinks [clock_sinks]
  lassign [clock_figures $sinks] latest skew
  puts [format "repair clock round %d: insertion %.1f ps, skew %.1f ps" $round $latest $skew]
  if {$latest > $insertion_limit} {
    puts [format "repair clock: insertion %.1f ps is over %.0f ps, which delay buffers cannot mend" $latest $insertion_limit]
  }
  if {$skew <= $skew_limit} {
    break
  }

  # earliest and latest register under each clock net
  set register_latest 0.0
  foreach sink $sinks {
    if {[lindex $sink 0] ne "gates"} {
      set register_latest [expr {max($register_latest, [lindex $sink 1])}]
    }
  }
  set target [expr {$register_latest - $skew_limit + 4.0}]
  array unset earliest
  array unset last
  array unset children
  set roots {}
  foreach sink $sinks {
    lassign $sink kind arrival net
    if {$kind eq "gates"} {
      continue
    }
    while {1} {
      set name [$net getName]
      set earliest($name) [expr {[info exists earliest($name)] ? min($earliest($name), $arrival) : $arrival}]
      set last($name) [expr {[info exists last($name)] ? max($last($name), $arrival) : $arrival}]
      set parent ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {[string match ICG* [[$driver getMaster] getName]]} {
            set parent [[$driver findITerm CLK] getNet]
          } else {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set parent [$input getNet]
              }
            }
          }
        }
      }
      if {$parent eq "" || $parent eq "NULL"} {
        if {$name ni $roots} {
          lappend roots $name
        }
        break
      }
      if {![info exists children([$parent getName])] || $name ni $children([$parent getName])} {
        lappend children([$parent getName]) $name
      }
      set net $parent
    }
  }
  set picks {}
  set stack $roots
  while {[llength $stack]} {
    set stack [lassign $stack name]
    if {$earliest($name) >= $target} {
      continue
    }
    if {$last($name) + 20.0 <= $register_latest} {
      lappend picks $name
    } elseif {[info exists children($name)]} {
      lappend stack {*}$children($name)
    } else {
      puts "repair clock: $name has registers both early and late, no branch to delay"
    }
  }
  if {![llength $picks]} {
    puts "repair clock: no branch can be delayed"
    break
  }
  foreach name $picks {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set driver_master [[$driver getInst] getMaster]
    set buffer [expr {[string match BUF* [$driver_master getName]] ? [$driver_master getName] : "BUFx12f_ASAP7_75t_SL"}]
    set box [[$driver getInst] getBBox]
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer -buffer_name eco_clock_delay_$clock_buffers -net_name eco_clock_delay_net_$clock_buffers \
      -net [get_nets -of_objects [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] \
      -location [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $units}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $units}]]
    puts [format "repair clock: %s delayed by a %s, registers %.1f to %.1f ps" $name $buffer $earliest($name) $last($name)]
    incr clock_buffers
  }
}
if {$clock_buffers} {
  lassign [clock_figures [clock_sinks]] latest skew
  puts [format "repair clock: %d delay buffers, insertion %.1f ps, skew %.1f ps" $clock_buffers $latest $skew]
  repair_setup_hold
}
if {$skew > $skew_limit} {
  puts [format "repair clock: skew %.1f ps is still over %.0f ps" $skew $skew_limit]
}

# placement of new and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    dict incr added $master
  } elseif {[dict get $masters $name] ne $master} {
    dict incr resized "[dict get $masters $name] $master"
  }
}
place_changed $block $masters

set total 0
dict for {master count} $added {
  puts "repair: added $count $master"
  incr total $count
}
puts "repair: $total cells added"
set total 0
dict for {pair count} $resized {
  puts "repair: resized $count [lindex $pair 0] to [lindex $pair 1]"
  incr total $count
}
puts "repair: $total cells resized"

# kit check
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned && [incr left] <= 10} {
    puts "repair: banned master [[$inst getMaster] getName] on [$inst getName]"
  }
}
if {$left} {
  error "$left banned cells after repair"
}

# SLVT share
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr fast
    }
  }
}
puts [format "repair: SLVT %.1f%% of %d cells" [expr {100.0 * $fast / $cells}] $cells]

report_repair after
lassign [clock_figures [clock_sinks]] latest skew
puts [format "repair after: clock insertion %.1f ps, skew %.1f ps" $latest $skew]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/repair_hold.rpt

write_db $build/2_repair.odb
