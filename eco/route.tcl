source [file dirname [info script]]/setup.tcl
source $root/flow/routed.tcl
read_stage 2_repair.odb

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# pin shapes of each net in die coordinates
# A net keeps its wires only when every pin it connects has the same shapes in the same place
# as in the routed database. A master swap that leaves the pins in place (INVx1 to INVx2 at the
# same origin) keeps the wires, a moved or resized cell does not. Nets of cells that the swap
# moved have lost their wires already.
array set master_shapes {}
proc term_shapes {inst mterm} {
  global master_shapes
  set master [$inst getMaster]
  set key "[$master getName] [$mterm getName]"
  if {![info exists master_shapes($key)]} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set master_shapes($key) $shapes
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set placed {}
  foreach shape $master_shapes($key) {
    lassign $shape name xlo ylo xhi yhi
    switch [$inst getOrient] {
      R0 {
        lappend placed [list $name [expr {$x + $xlo}] [expr {$y + $ylo}] [expr {$x + $xhi}] [expr {$y + $yhi}]]
      }
      MX {
        lappend placed [list $name [expr {$x + $xlo}] [expr {$y + $height - $yhi}] [expr {$x + $xhi}] [expr {$y + $height - $ylo}]]
      }
      MY {
        lappend placed [list $name [expr {$x + $width - $xhi}] [expr {$y + $ylo}] [expr {$x + $width - $xlo}] [expr {$y + $yhi}]]
      }
      R180 {
        lappend placed [list $name [expr {$x + $width - $xhi}] [expr {$y + $height - $yhi}] [expr {$x + $width - $xlo}] [expr {$y + $height - $ylo}]]
      }
      default {
        error "[$inst getName] has orientation [$inst getOrient]"
      }
    }
  }
  return [lsort $placed]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [term_shapes $inst [$iterm getMTerm]]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# The routed database is read into a database of its own, beside the one being routed.
set reference [odb::dbDatabase_create]
odb::read_db $reference $build/0_before.odb
set pins_before [net_pins [[$reference getChip] getBlock]]
odb::dbDatabase_destroy $reference
set pins_after [net_pins $block]

set changed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
unset pins_before pins_after

# wires taken up
set stripped 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "route: [llength $changed] nets changed, $stripped of them lost their wires here"
if {![llength $changed]} {
  error "no net changed since the routed database, nothing to route"
}

# global route
# An incremental session opened on a database read from disk knows no routes. Even with the
# database's own guides read back, -end_incremental reroutes no net (GRT-0009, 0 nets), so the
# new nets would reach the detailed router without guides. A plain global route is used
# instead, with the flow's layer adjustments. It routes only the nets without wires, which
# after the steps above are exactly the changed nets, and it does not count the wires of the
# other nets as usage.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.20
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion_route.rpt -verbose
set unguided 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "$unguided changed nets have no route guide"
}

# detailed route
set start [clock seconds]
set attempts [route_eco $block $reports/route.log $reports/route_drc.rpt route]
set minutes [expr {([clock seconds] - $start) / 60.0}]
set source [open $reports/route.log]
set passes [llength [regexp -all -inline {DRT-0195\]} [read $source]]]
close $source
set violations [detailed_route_num_drvs]
puts [format "route: %d router passes in %.1f min, %d violations, %d restarts after DRT-1231" \
  $passes $minutes $violations $attempts]
check_antennas -report_file $reports/antennas_route.rpt

write_db $build/3_route.odb
