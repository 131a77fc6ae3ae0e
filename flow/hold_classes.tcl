set step [expr {[info exists ::env(HOLD_STEP)] ? $::env(HOLD_STEP) : "all"}]
if {$step ni {all cells classes}} {
  error "HOLD_STEP is $step, not one of cells or classes"
}
set folder $::env(BUILD_DIR)/hold_classes
file mkdir $folder

# cells before timing repair
# A session holds one database, so 5_cts.odb is listed in a session of its own. Names are
# kept without the netlist's escapes, as timing prints them.
if {$step eq "cells"} {
  read_db $::env(BUILD_DIR)/5_cts.odb
  set out [open $folder/cts_cells.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $out [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]]
  }
  close $out
  exit
}
if {$step eq "all"} {
  set ::env(HOLD_STEP) cells
  if {[catch {exec openroad -no_init -exit [info script] >& $folder/cells.log} message]} {
    error "listing 5_cts.odb failed, see $folder/cells.log: $message"
  }
  unset ::env(HOLD_STEP)
}

set list_file $folder/cts_cells.txt
if {![file exists $list_file] || [file size $list_file] == 0} {
  error "$list_file is missing or empty"
}
set source [open $list_file]
set before {}
foreach line [split [string trimright [read $source]] \n] {
  if {[catch {llength $line} count] || $count != 2} {
    error "$list_file: unparsed line: $line"
  }
  dict set before {*}$line
}
close $source

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routed.tcl
read_stage 6_route.odb

# constraints of the built tree
# The SDC sets port loads, so the SPEF is read again after it.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_parasitics $build/6_route.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $build/6_route.spef

proc is_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}

proc is_hold_buffer {cell} {
  return [regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]
}

proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

# loads reached through buffers
proc sinks_of {cell} {
  global sinks
  set name [get_full_name $cell]
  if {[info exists sinks($name)]} {
    return $sinks($name)
  }
  set found {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $output]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[is_buffer [$load instance]]} {
        lappend found {*}[sinks_of [$load instance]]
      } else {
        lappend found [get_full_name $load]
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend found [get_full_name $port]
    }
  }
  set sinks($name) [lsort -unique $found]
  return $sinks($name)
}

# rising clock arrival at FF, early (min) or late (max)
proc clock_arrival {pin side} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S+ \S+ \^ \(clock} [$path tag]]} {
      set time [expr {1e12 * [$path arrival]}]
      set arrival [expr {$arrival eq "" ? $time : [tcl::mathfunc::$side $arrival $time]}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no rising clock arrival at FF on [get_full_name $pin]"
  }
  return $arrival
}

# cells added since the clock tree
set cells [get_cells *]
set database_count [llength [[ord::get_db_block] getInsts]]
if {[llength $cells] != $database_count} {
  error "timing sees [llength $cells] cells, the database holds $database_count"
}
set families {}
set hold_buffers {}
foreach cell $cells {
  set name [get_full_name $cell]
  if {[dict exists $before $name]} {
    continue
  }
  set family [regsub {[0-9]+$} [lindex [split $name /] end] "<n>"]
  dict incr families "$family [get_property $cell ref_name]"
  if {[is_hold_buffer $cell]} {
    lappend hold_buffers $cell
  }
}
if {![llength $hold_buffers]} {
  error "no hold buffer (hold<n>) among the cells added since 5_cts.odb"
}

# class of every hold endpoint at FF
set classes {}
set class_count {}
set crossings {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
  set endpoint [get_property $path_end endpoint]
  set name [get_full_name $endpoint]
  if {[dict exists $classes $name]} {
    continue
  }
  set clocks [list [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]]]
  set class [endpoint_class $name [cell_of $endpoint] [cell_of [get_property $path_end startpoint]] {*}$clocks]
  dict set classes $name $class
  dict incr class_count $class
  if {$class eq "crossing"} {
    dict set crossings $name [join $clocks " to "]
  }
}
if {![dict size $classes]} {
  error "no hold endpoint at FF"
}

# hold buffers by the class of the sinks they serve
set buffer_count {}
set served {}
foreach buffer $hold_buffers {
  set kinds {}
  foreach sink [sinks_of $buffer] {
    set class [expr {[dict exists $classes $sink] ? [dict get $classes $sink] : "logic"}]
    if {$class ni $kinds} {
      lappend kinds $class
    }
    dict set served $class $sink 1
  }
  dict incr buffer_count [join [lsort $kinds] +]
}

# scan hops
# Each SI pin is traced back through buffers to the flop that launches it.
set hops {}
set heads 0
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  set scan_in [pin_named $cell SI]
  if {$scan_in eq ""} {
    error "[get_full_name $cell] has no SI pin"
  }
  set holds 0
  set driver [driver_of $scan_in]
  while {$driver ne "" && [is_buffer [$driver instance]]} {
    incr holds [is_hold_buffer [$driver instance]]
    set driver [driver_of [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]]
  }
  if {$driver eq "" || ![string match SDF* [get_property [$driver instance] ref_name]]} {
    incr heads
    continue
  }
  set launch [pin_named [$driver instance] CLK]
  set capture [pin_named $cell CLK]
  set leaf_launch [get_full_name [get_nets -of_objects $launch]]
  set leaf_capture [get_full_name [get_nets -of_objects $capture]]
  set kind [expr {$leaf_launch eq $leaf_capture ? "same leaf" : "two leaves"}]
  set late [expr {[clock_arrival $capture max] - [clock_arrival $launch max]}]
  dict lappend hops $kind [list $holds $late]
  if {$kind eq "two leaves"} {
    set band [expr {$late < 0.0 ? "under 0 ps" : $late < 10.0 ? "0 to 10 ps" : $late < 20.0 ? "10 to 20 ps" : "20 ps and over"}]
    dict lappend hops "  $band" [list $holds $late]
  }
}
if {![dict size $hops]} {
  error "no scan hop found"
}

# report
set out [open $::env(BUILD_DIR)/hold_classes.txt w]
puts $out "Cells in 6_route.odb that 5_cts.odb does not hold, by name and master"
puts $out [format "%-16s %-22s %6s" name master cells]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $families] {
  puts $out [format "%-16s %-22s %6d" {*}$key $count]
}

puts $out ""
puts $out "[llength $hold_buffers] hold buffers (hold<n>) by the class of the sinks that each serves through further"
puts $out "buffers. Classes come from each endpoint's worst hold path at FF. A sink that is no timing endpoint counts as"
puts $out "logic, and a buffer that serves sinks of several classes is listed under their combination."
puts $out [format "%-11s %8s %10s %10s %8s" class buffers "endpoints" "of class" share]
foreach class {scan sram functional crossing port other logic} {
  set count [expr {[dict exists $buffer_count $class] ? [dict get $buffer_count $class] : 0}]
  set reached [expr {[dict exists $served $class] ? [dict size [dict get $served $class]] : 0}]
  set total [expr {[dict exists $class_count $class] ? [dict get $class_count $class] : 0}]
  set share [expr {$total ? [format "%.1f%%" [expr {100.0 * $reached / $total}]] : "-"}]
  puts $out [format "%-11s %8d %10d %10s %8s" $class $count $reached [expr {$class eq "logic" ? "-" : $total}] $share]
}
foreach {kinds count} [lsort -stride 2 -index 1 -integer -decreasing $buffer_count] {
  if {[string match *+* $kinds]} {
    puts $out [format "%-11s %8d" $kinds $count]
  }
}

set pair_count {}
set pair_buffered {}
dict for {name clocks} $crossings {
  dict incr pair_count $clocks
  dict incr pair_buffered $clocks [dict exists $served crossing $name]
}
dict for {clocks count} $pair_count {
  puts $out "crossing $clocks: $count endpoints, [dict get $pair_buffered $clocks] of them buffered"
}

puts $out ""
puts $out "Scan hops (QN to SI through buffers) by the clock leaf of the two flops. $heads SI pins are fed from a port or logic."
puts $out "Skew is capture minus launch CLK arrival at FF, both late, in ps. Two-leaf hops are also split by skew."
puts $out [format "%-16s %6s %9s %8s %8s %8s %9s %8s %8s" leaves hops buffered "hold buf" "per hop" \
  "skew med" "skew 95th" "skew max" "skew min"]
foreach kind {"same leaf" "two leaves" "  under 0 ps" "  0 to 10 ps" "  10 to 20 ps" "  20 ps and over"} {
  if {![dict exists $hops $kind]} {
    puts $out [format "%-16s %6d" $kind 0]
    continue
  }
  set rows [dict get $hops $kind]
  set buffered 0
  set holds 0
  foreach row $rows {
    incr holds [lindex $row 0]
    if {[lindex $row 0]} {
      incr buffered
    }
  }
  set skews [lsort -real [lmap row $rows {lindex $row 1}]]
  puts $out [format "%-16s %6d %9d %8d %8.2f %8.1f %9.1f %8.1f %8.1f" $kind [llength $rows] $buffered $holds \
    [expr {double($holds) / [llength $rows]}] [percentile $skews 0.5] [percentile $skews 0.95] [lindex $skews end] \
    [lindex $skews 0]]
}
close $out
puts "hold classes: written $::env(BUILD_DIR)/hold_classes.txt"
