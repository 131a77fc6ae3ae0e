# parasitics
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract {spef} {
  global rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  file delete mamey_tex.totCap
}

# Extraction rewrites every wire in its own order and drops the router's patches. Each wire is
# copied aside before it and put back after it, so that the routing carried on is the router's.
proc set_wires_aside {block} {
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  return $copies
}

proc put_wires_back {block copies} {
  foreach {net copy} $copies {
    $copy attach $net
  }
  $block destroyParasitics [$block getNets]
}

# detailed placement of new and resized cells, the other placed cells held where they are
proc place_changed {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# setup and hold WNS and TNS in ps, a row a corner
proc corner_slacks {} {
  set rows {}
  foreach {corner label} {slow SS fast FF} {
    lappend rows [list $label \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }
  return $rows
}

# clock pins of flops, clock gates and SRAMs
proc clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend pins [list flops $inst CLK]
    } elseif {[string match ICG* $master]} {
      lappend pins [list gates $inst CLK]
    } elseif {$master eq "fakeram_256x64"} {
      lappend pins [list macros $inst clk]
    }
  }
  return $pins
}

# detailed route after an ECO
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did
# not touch. The wires of each such net are taken up too and the router runs again, up to three
# more times. The number of restarts is returned.
proc route_eco {block log drc prefix} {
  set attempts 0
  while {[catch {tee -file $log \
      [list detailed_route -output_drc $drc -droute_end_iter 20 -verbose 1]} message]} {
    set source [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $source]]
    close $source
    if {$message ne "DRT-1231" || ![llength $pins] || [incr attempts] > 3} {
      error $message
    }
    foreach {match pin} $pins {
      set net [[$block findITerm $pin] getNet]
      puts "$prefix: DRT-1231 on $pin, wires of [$net getName] taken up"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $attempts
}

# timing endpoints
proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [[[$pin instance] cell] name]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_full_name $clock]
}

proc endpoint_class {endpoint cell start_cell start_clock end_clock} {
  if {[string match {*sync/stage1$*/D} $endpoint]
      || ($start_clock ne "none" && $end_clock ne "none" && $start_clock ne $end_clock)} {
    return crossing
  }
  if {$cell eq "port" || $start_cell eq "port"} {
    return port
  }
  if {$cell eq "fakeram_256x64"} {
    return sram
  }
  switch -- [lindex [split $endpoint /] end] {
    SI {return scan}
    D {return functional}
  }
  return other
}

proc percentile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}
