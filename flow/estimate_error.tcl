set step [expr {[info exists ::env(ESTIMATE_STEP)] ? $::env(ESTIMATE_STEP) : "all"}]
if {$step ni {all estimated extracted compare}} {
  error "ESTIMATE_STEP is $step, not one of estimated, extracted or compare"
}
set folder $::env(BUILD_DIR)/estimate_error
file mkdir $folder
source [file dirname [info script]]/routed.tcl

# estimate session
# A session holds one database, so the global-route estimate on 5_grt.odb runs in a session of
# its own before this one reads the routed database.
if {$step eq "all"} {
  set ::env(ESTIMATE_STEP) estimated
  if {[catch {exec openroad -no_init -exit [info script] >& $folder/estimated.log} message]} {
    error "estimate session failed, see $folder/estimated.log: $message"
  }
  unset ::env(ESTIMATE_STEP)
}

if {$step in {estimated extracted all}} {
  set side [expr {$step eq "estimated" ? "estimated" : "extracted"}]
  source [file dirname [info script]]/setup.tcl
  file mkdir $folder/$side

  proc load_parasitics {side} {
    global build
    if {$side eq "estimated"} {
      estimate_parasitics -global_routing
    } else {
      read_parasitics $build/6_route.spef
    }
  }

  # worst path to every endpoint
  proc write_endpoints {file delay scene} {
    set out [open $file w]
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
      set endpoint [get_property $path_end endpoint]
      set startpoint [get_property $path_end startpoint]
      puts $out [list [get_full_name $endpoint] [cell_of $endpoint] [get_full_name $startpoint] [cell_of $startpoint] \
        [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
        [get_property $path_end slack]]
    }
    close $out
  }

  # The global route stored in 5_grt.odb is loaded with it, so the estimate is taken on the
  # routes that the last repair saw. Routing again would give slightly different ones.
  if {$side eq "estimated"} {
    read_stage 5_grt.odb
    if {![grt::have_routes]} {
      error "5_grt.odb holds no global route"
    }
  } else {
    read_stage 6_route.odb
  }

  # constraints of the built tree
  # The port budgets refer to the register nearest the mean clock arrival, which is chosen with
  # this session's parasitics. The SDC sets port loads, so the parasitics are loaded again.
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  load_parasitics $side
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  load_parasitics $side

  # summary
  set record [open $folder/$side/summary.txt w]
  puts $record [list setup [expr {1e12 * [sta::worst_slack_scene slow max]}]]
  puts $record [list hold [expr {1e12 * [sta::worst_slack_scene fast min]}]]
  set references {}
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lappend references [lindex [split $key ,] 1]
    }
  }
  puts $record [list references $references]
  if {$side eq "estimated"} {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getGuides]]} {
        incr guided
      }
    }
    puts $record [list guided $guided]
  }
  close $record

  # electrical checks
  foreach corner {slow fast} {
    report_check_types -max_slew -scenes $corner -max_count 1000000 -digits 4 -no_line_splits > $folder/$side/slew_$corner.rpt
    report_check_types -max_capacitance -scenes $corner -max_count 1000000 -digits 4 -no_line_splits > $folder/$side/cap_$corner.rpt
  }

  # endpoints
  write_endpoints $folder/$side/hold.txt min fast
  write_endpoints $folder/$side/setup.txt max slow

  # nets, classed on the estimate
  if {$side eq "estimated"} {
    report_wire_length -net * -global_route -file $folder/estimated/wire_length.rpt
    set out [open $folder/estimated/nets.txt w]
    foreach net [get_nets *] {
      if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} {
        continue
      }
      set driver ""
      set loads {}
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
          set driver $pin
        } else {
          lappend loads [get_full_name $pin]
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
          set driver [sta::get_port_pin_error port $port]
        } else {
          lappend loads [get_full_name $port]
        }
      }
      if {$driver eq "" || ![llength $loads]} {
        continue
      }
      set kind [expr {[sta::is_clock $driver] ? "clock" : "signal"}]
      puts $out [list [get_full_name $net] $kind [get_full_name $driver] $loads]
    }
    close $out
  }
}

if {$step in {estimated extracted}} {
  exit
}

# report readers
proc open_report {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  set source [open $file]
  set lines [split [string trimright [read $source]] \n]
  close $source
  return $lines
}

proc read_checks {file} {
  set checks {}
  foreach line [open_report $file] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
      dict set checks $pin [list $value $limit]
    } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)$} $line]} {
      error "$file: unparsed line: $line"
    }
  }
  if {![dict size $checks]} {
    error "$file lists no pin"
  }
  return $checks
}

proc read_list {file fields} {
  set rows {}
  foreach line [open_report $file] {
    if {[catch {llength $line} count] || $count != $fields} {
      error "$file: unparsed line: $line"
    }
    lappend rows $line
  }
  return $rows
}

proc read_summary {file} {
  set summary {}
  foreach row [read_list $file 2] {
    dict set summary {*}$row
  }
  return $summary
}

# statistics
proc spread {values fractions} {
  set sorted [lsort -real $values]
  set row [list [llength $sorted]]
  foreach fraction $fractions {
    lappend row [percentile $sorted $fraction]
  }
  return $row
}

# The margin is the least whole percent for which every pin would pass after extraction, had
# repair brought every estimate above (1 - margin) of the limit down to it and the ratio held.
# Pins under half the limit are untouched by any margin up to 50%, so they only have to pass.
# The pin that failed at the margin below is returned with it.
proc needed_margin {estimated extracted} {
  set candidates {}
  dict for {pin check} $extracted {
    lassign $check value limit
    set estimate [lindex [dict get $estimated $pin] 0]
    if {$estimate > 0.0 && ($estimate > 0.5 * $limit || $value > $limit)} {
      lappend candidates [list $pin $estimate $value $limit]
    }
  }
  set binding none
  for {set margin 0} {$margin <= 50} {incr margin} {
    set target [expr {1.0 - $margin / 100.0}]
    set fits 1
    foreach candidate $candidates {
      lassign $candidate pin estimate value limit
      if {$estimate <= $target * $limit} {
        set fits [expr {$value <= $limit}]
      } else {
        set fits [expr {$value / $estimate * $target <= 1.0}]
      }
      if {!$fits} {
        set binding [format "%s, %.1f estimated, %.1f extracted" $pin $estimate $value]
        break
      }
    }
    if {$fits} {
      return [list $margin $binding]
    }
  }
  return [list "over 50" $binding]
}

# reports of both sessions
set sides {estimated extracted}
foreach side $sides {
  set summary($side) [read_summary $folder/$side/summary.txt]
  foreach corner {slow fast} {
    set slew($side,$corner) [read_checks $folder/$side/slew_$corner.rpt]
    set cap($side,$corner) [read_checks $folder/$side/cap_$corner.rpt]
  }
  foreach check {hold setup} {
    set endpoints($side,$check) {}
    foreach row [read_list $folder/$side/$check.txt 7] {
      lassign $row endpoint cell start start_cell start_clock end_clock slack
      if {![dict exists $endpoints($side,$check) $endpoint] || $slack < [lindex [dict get $endpoints($side,$check) $endpoint] 0]} {
        dict set endpoints($side,$check) $endpoint [list $slack [endpoint_class $endpoint $cell $start_cell $start_clock $end_clock]]
      }
    }
  }
}
foreach name {slew cap} {
  foreach corner {slow fast} {
    set missing 0
    foreach pin [dict keys [set ${name}(extracted,$corner)]] {
      if {![dict exists [set ${name}(estimated,$corner)] $pin]} {
        incr missing
      }
    }
    if {$missing || [dict size [set ${name}(extracted,$corner)]] != [dict size [set ${name}(estimated,$corner)]]} {
      error "$name reports at $corner list different pins ($missing extracted pins without an estimate), so the netlists differ"
    }
  }
}

# net classes
set lengths {}
foreach line [open_report $folder/estimated/wire_length.rpt] {
  if {[regexp {^grt: (\S+) ([0-9.]+) [0-9]+$} $line -> net length]} {
    dict set lengths [string map {\\ ""} $net] $length
  } elseif {$line ne "tool net total_wl #pins "} {
    error "wire_length.rpt: unparsed line: $line"
  }
}
set load_classes {}
set driver_classes {}
set unrouted 0
foreach row [read_list $folder/estimated/nets.txt 4] {
  lassign $row net kind driver loads
  if {$kind eq "clock"} {
    set classes clock
  } else {
    set fanout [llength $loads]
    set classes [list "all signal" [expr {$fanout == 1 ? "fanout 1" : $fanout <= 4 ? "fanout 2-4" : "fanout 5+"}]]
    set key [string map {\\ ""} $net]
    if {[dict exists $lengths $key]} {
      set length [dict get $lengths $key]
      lappend classes [expr {$length < 10.0 ? "length <10 um" : $length <= 50.0 ? "length 10-50 um" : "length >50 um"}]
    } else {
      incr unrouted
    }
  }
  dict set driver_classes $driver $classes
  foreach load $loads {
    dict set load_classes $load $classes
  }
}
set net_classes {clock "all signal" "fanout 1" "fanout 2-4" "fanout 5+" "length <10 um" "length 10-50 um" "length >50 um"}

set out [open $::env(BUILD_DIR)/estimate_error.txt w]
puts $out "Estimate against extraction: 5_grt.odb with estimate_parasitics -global_routing on its stored guides,"
puts $out "6_route.odb with 6_route.spef, func mode, propagated clocks."
puts $out [format "Global route loaded for %d nets. Setup WNS at SS %.1f ps estimated, %.1f ps extracted. Hold WNS at FF %.1f ps estimated, %.1f ps extracted." \
  [dict get $summary(estimated) guided] [dict get $summary(estimated) setup] [dict get $summary(extracted) setup] \
  [dict get $summary(estimated) hold] [dict get $summary(extracted) hold]]
puts $out "Port budget references: estimated [join [dict get $summary(estimated) references] {, }]; extracted [join [dict get $summary(extracted) references] {, }]."
if {$unrouted} {
  puts $out "$unrouted signal nets have no global-route length and are left out of the length classes."
}

# slew and capacitance ratios at SS
foreach {name title pin_classes} [list slew "Slew at load pins" $load_classes cap "Capacitance at driver pins" $driver_classes] {
  set ratios {}
  set skipped 0
  dict for {pin classes} $pin_classes {
    if {![dict exists [set ${name}(extracted,slow)] $pin]} {
      incr skipped
      continue
    }
    set estimate [lindex [dict get [set ${name}(estimated,slow)] $pin] 0]
    set value [lindex [dict get [set ${name}(extracted,slow)] $pin] 0]
    if {$estimate <= 0.0} {
      incr skipped
      continue
    }
    foreach class $classes {
      dict lappend ratios $class [expr {$value / $estimate}]
    }
  }
  puts $out ""
  puts $out "$title at SS, extracted / estimated ($skipped pins without a limit or with a zero estimate left out)"
  puts $out [format "%-17s %7s %7s %7s %7s %7s" class pins median 95th 99th max]
  foreach class $net_classes {
    if {![dict exists $ratios $class]} {
      puts $out [format "%-17s %7d" $class 0]
      continue
    }
    puts $out [format "%-17s %7d %7.3f %7.3f %7.3f %7.3f" $class {*}[spread [dict get $ratios $class] {0.5 0.95 0.99 1.0}]]
  }
}

# pins near Liberty's limits
foreach {corner label} {slow SS fast FF} {
  foreach {name unit} {slew ps cap fF} {
    set near {}
    set estimated_near 0
    dict for {pin check} [set ${name}(extracted,$corner)] {
      lassign $check value limit
      set estimate [lindex [dict get [set ${name}(estimated,$corner)] $pin] 0]
      if {$estimate >= 0.95 * $limit} {
        incr estimated_near
      }
      if {$value >= 0.95 * $limit} {
        lappend near [list $pin $estimate $value $limit [expr {$value / $limit}]]
      }
    }
    set near [lsort -real -decreasing -index 4 $near]
    puts $out ""
    puts $out "$name within 5% of the limit at $label: [llength $near] pins extracted, $estimated_near estimated"
    if {[llength $near]} {
      puts $out [format "%-58s %9s %9s %8s %6s" pin estimate extracted limit share]
    }
    foreach row [lrange $near 0 49] {
      lassign $row pin estimate value limit share
      puts $out [format "%-58s %9.2f %9.2f %8.2f %5.1f%%" $pin $estimate $value $limit [expr {100.0 * $share}]]
    }
    if {[llength $near] > 50} {
      puts $out "([expr {[llength $near] - 50}] more)"
    }
  }
}

# slack lost from estimate to extraction
# Repair leaves most hold endpoints just above its 20 ps margin, so the loss that a margin has
# to cover is that of endpoints whose estimated slack is under 30 ps. The rest are shown too.
set near_bound 30.0
set endpoint_classes {scan sram functional crossing port other}
foreach {check label} {hold "Hold at FF, every endpoint" setup "Setup at SS, the 2000 worst extracted endpoints"} {
  set extracted $endpoints(extracted,$check)
  set estimated $endpoints(estimated,$check)
  set names [dict keys $extracted]
  if {$check eq "setup"} {
    set ranked {}
    dict for {endpoint row} $extracted {
      lappend ranked [list $endpoint [lindex $row 0]]
    }
    set names {}
    foreach row [lrange [lsort -real -index 1 $ranked] 0 1999] {
      lappend names [lindex $row 0]
    }
  }
  set losses {}
  set near_losses {}
  set worst {}
  set unmatched 0
  foreach endpoint $names {
    lassign [dict get $extracted $endpoint] slack class
    if {![dict exists $estimated $endpoint]} {
      incr unmatched
      continue
    }
    set estimate [lindex [dict get $estimated $endpoint] 0]
    set loss [expr {$estimate - $slack}]
    foreach key [list $class all] {
      dict lappend losses $key $loss
      if {$estimate < $near_bound} {
        dict lappend near_losses $key $loss
      }
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  set extra 0
  foreach endpoint [dict keys $estimated] {
    if {![dict exists $extracted $endpoint]} {
      incr extra
    }
  }
  puts $out ""
  puts $out "$label, slack lost = estimated - extracted in ps ($unmatched without an estimate, $extra estimated endpoints not in the extracted timing)"
  if {$check eq "hold"} {
    puts $out [format "%-11s %6s %7s %7s %7s %7s %7s %8s | %6s %7s %7s" class count median 95th 99th 99.9th max worst \
      "<30 ps" 99.9th max]
  } else {
    puts $out [format "%-11s %6s %7s %7s %7s %7s %8s" class count median 95th 99th max worst]
  }
  foreach class [concat $endpoint_classes all] {
    if {![dict exists $losses $class]} {
      puts $out [format "%-11s %6d" $class 0]
      continue
    }
    if {$check eq "setup"} {
      set row [spread [dict get $losses $class] {0.5 0.95 0.99 1.0}]
      puts $out [format "%-11s %6d %7.2f %7.2f %7.2f %7.2f %8.2f" $class {*}$row [dict get $worst $class]]
      continue
    }
    set row [spread [dict get $losses $class] {0.5 0.95 0.99 0.999 1.0}]
    set near [format "%6d %7s %7s" 0 - -]
    if {[dict exists $near_losses $class]} {
      lassign [spread [dict get $near_losses $class] {0.999 1.0}] count high largest
      set near [format "%6d %7.2f %7.2f" $count $high $largest]
      set hold_margin($class) [expr {max(0, int(ceil($largest)))}]
    }
    puts $out [format "%-11s %6d %7.2f %7.2f %7.2f %7.2f %7.2f %8.2f | %s" $class {*}$row [dict get $worst $class] $near]
  }
}

# margins
puts $out ""
puts $out "Margins derived from these runs"
foreach {name option} {slew -slew_margin cap -cap_margin} {
  foreach {corner label} {slow SS fast FF} {
    lassign [needed_margin [set ${name}(estimated,$corner)] [set ${name}(extracted,$corner)]] margin binding
    if {$binding eq "none"} {
      puts $out "repair_design $option at $label: $margin%, no pin comes near the limit"
    } else {
      puts $out "repair_design $option at $label: $margin%, set by $binding"
    }
  }
}
puts $out "hold margin per class, the largest loss under 30 ps of estimated slack rounded up:"
foreach class [concat $endpoint_classes all] {
  if {[info exists hold_margin($class)]} {
    puts $out [format "  %-11s %3d ps" $class $hold_margin($class)]
  } else {
    puts $out [format "  %-11s no endpoint under 30 ps" $class]
  }
}
close $out
puts "estimate error: written $::env(BUILD_DIR)/estimate_error.txt"
