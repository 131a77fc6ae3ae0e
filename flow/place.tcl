source [file dirname [info script]]/setup.tcl
read_stage 3_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_stage {label} {
  estimate_parasitics -placement
  set setup [expr {1e12 * [sta::worst_slack_scene slow max]}]
  set total [expr {1e12 * [sta::total_negative_slack_scene_cmd slow max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene fast min]}]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $label $setup $total $hold]
}

# global placement
# synthesis buffers are taken out first so that repair places its own from the layout.
remove_buffers
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -routability_driven -density $density
report_stage "global placement"

# scan chains
# chains 0 to 7 share the core_clk flops in equal counts, chain 0 the northernmost band.
# each band is walked west to east along its upper half and back along its lower half, so
# a chain starts and ends near its own ports on the west edge. chain 8 takes the ring_clk
# flops. SDFH has only QN, so every chain inverts at each flop.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -decreasing -index 2 $points]
  set half [expr {([llength $points] + 1) / 2}]
  set order {}
  foreach point [lsort -integer -increasing -index 1 [lrange $points 0 [expr {$half - 1}]]] {
    lappend order [lindex $point 0]
  }
  foreach point [lsort -integer -decreasing -index 1 [lrange $points $half end]] {
    lappend order [lindex $point 0]
  }
  return $order
}

# the source of a flop's data through buffers and inverters: {port NAME}, {flop INST} or nothing
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $source]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

set core_flops [scan_flops core_clk]
set ring_flops [scan_flops ring_clk]
foreach inst [concat $core_flops $ring_flops] {
  dict incr domains [$inst getName]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict get $domains [$inst getName]] != 1} {
    error "[$inst getName] is not in exactly one clock domain"
  }
}
set ring_domain [dict create]
foreach inst $ring_flops {
  dict set ring_domain [$inst getName] 1
}

# synchronizers
# a first stage takes its data straight from a reset port or from a flop of the other clock.
# in every chain it is followed by its own second stage, so that in shift mode too it drives
# nothing but that flop, and no chain ends on it.
set first_stages [dict create]
foreach inst [concat $core_flops $ring_flops] {
  lassign [data_source $inst] kind source
  set own [dict exists $ring_domain [$inst getName]]
  if {($kind eq "port" && [string match *_rst_n $source]) || \
      ($kind eq "flop" && [dict exists $ring_domain [$source getName]] != $own)} {
    dict set first_stages [$inst getName] ""
  }
}
foreach inst [concat $core_flops $ring_flops] {
  lassign [data_source $inst] kind source
  if {$kind eq "flop" && [dict exists $first_stages [$source getName]] && \
      [dict exists $ring_domain [$source getName]] == [dict exists $ring_domain [$inst getName]]} {
    dict set first_stages [$source getName] $inst
  }
}
puts "scan chains: [dict size $first_stages] synchronizer first stages"

set core_chains 8
set by_height {}
foreach inst $core_flops {
  lappend by_height [list $inst [lindex [$inst getLocation] 1]]
}
set by_height [lsort -integer -decreasing -index 1 $by_height]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_height] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_height] / $core_chains - 1}]
  set band {}
  foreach item [lrange $by_height $first $last] {
    lappend band [lindex $item 0]
  }
  lappend chains [serpentine $band]
}
lappend chains [serpentine $ring_flops]

# each second stage moves to just behind its first stage
dict for {name second} $first_stages {
  if {$second eq ""} {
    continue
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set index [lsearch -exact [lindex $chains $chain] $second]
    if {$index >= 0} {
      lset chains $chain [lreplace [lindex $chains $chain] $index $index]
    }
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set index [lsearch -exact [lindex $chains $chain] [$block findInst $name]]
    if {$index >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] [expr {$index + 1}] $second]
    }
  }
}

# rebalancing
# moving second stages can leave chains 0 to 7 up to two flops apart. Single flops then move
# across each band boundary, from near the west end of one chain to the west start of the
# next, never splitting a synchronizer pair.
proc paired {order index stages} {
  set inst [lindex $order $index]
  if {[dict exists $stages [$inst getName]] && [dict get $stages [$inst getName]] eq [lindex $order [expr {$index + 1}]]} {
    return 1
  }
  set before [lindex $order [expr {$index - 1}]]
  return [expr {$index > 0 && [dict exists $stages [$before getName]] && [dict get $stages [$before getName]] eq $inst}]
}

for {set chain 0} {$chain < $core_chains - 1} {incr chain} {
  set target [expr {($chain + 1) * [llength $core_flops] / $core_chains - $chain * [llength $core_flops] / $core_chains}]
  while {[llength [lindex $chains $chain]] != $target} {
    set here [lindex $chains $chain]
    set next [lindex $chains [expr {$chain + 1}]]
    if {[llength $here] > $target} {
      set index [expr {[llength $here] - 1}]
      while {[paired $here $index $first_stages]} {
        incr index -1
      }
      lset chains [expr {$chain + 1}] [linsert $next 0 [lindex $here $index]]
      lset chains $chain [lreplace $here $index $index]
    } else {
      set index 0
      while {[paired $next $index $first_stages]} {
        incr index
      }
      lset chains $chain [linsert $here end [lindex $next $index]]
      lset chains [expr {$chain + 1}] [lreplace $next $index $index]
    }
  }
}

set chain 0
foreach order $chains {
  # a first stage without a second one found is kept off the chain's end
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [dict exists $first_stages [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out comes tied low from the netlist
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
  incr chain
}

# the rewiring above is not seen by the parasitics estimator, so it starts afresh.
estimate_parasitics -placement

# port buffers
# buffer_ports leaves out inputs held by case analysis, so those get theirs by hand.
buffer_ports
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer
}

# electrical repair
repair_design
report_stage "repair_design"

# threshold flavours
# synthesis maps about a third of the cells to SLVT. the SLVT cells with the most setup slack
# go back to their LVT twins, in rounds with timing updated between them, until SLVT is 25%
# of the cells, which leaves room under the 28% limit for the SLVT clock tree. the twins
# share a footprint, so nothing moves.
proc cell_count {block} {
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  return $cells
}

set share_target 0.25
set slack_floor 60.0
set round_size 500
while {1} {
  set fast [get_cells -hierarchical -filter "ref_name =~ *_SL" *]
  set excess [expr {[llength $fast] - int($share_target * [cell_count $block])}]
  if {$excess <= 0} {
    break
  }
  set candidates {}
  foreach cell $fast {
    set slack ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && ($slack eq "" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    if {$slack ne "" && $slack > $slack_floor} {
      lappend candidates [list $cell $slack]
    }
  }
  if {![llength $candidates]} {
    puts "threshold flavours: no SLVT cell left with $slack_floor ps of slack"
    break
  }
  set count [expr {min($excess, $round_size, [llength $candidates])}]
  foreach item [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$count - 1}]] {
    set cell [lindex $item 0]
    replace_cell $cell [lindex [get_lib_cells */[regsub {_SL$} [get_property $cell ref_name] _L]] 0]
  }
  puts "threshold flavours: $count SLVT cells to LVT"
}
report_stage "threshold flavours"

# detailed placement
detailed_placement
optimize_mirroring
check_placement
report_stage "detailed placement"

# figures
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "placement: %d cells, %.1f um2, SLVT %.1f%% of cells" $cells $area [expr {100.0 * $slvt / $cells}]]
report_design_area

# repair and port buffers join the supply nets
global_connect

write_db $build/4_place.odb
write_def $build/4_place.def
