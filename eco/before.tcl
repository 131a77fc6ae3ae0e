source [file dirname [info script]]/setup.tcl
source $root/flow/routed.tcl

set reports $eco_build/reports
file mkdir $reports
set mode [file rootname [file tail $sdc]]
set record $eco_build/before.txt
set spef $eco_build/before.spef

# The functional session extracts and starts the record. The shift session runs after it and
# reads the same SPEF, since the two SDCs cannot share one session.
proc record {line} {
  global record
  set out [open $record a]
  puts $out $line
  close $out
  puts "before: $line"
}

# frozen database
if {![file exists $frozen]} {
  error "no frozen database $frozen"
}
read_db $frozen
set block [ord::get_db_block]
set_dont_use $dont_use
source $rc_setup
set_wire_rc -clock -layer M5

# updated extraction
if {$mode eq "func"} {
  file delete $record
  record "database $frozen"
  record "rules $rcx_rules"
  file copy -force $frozen $eco_build/0_before.odb
  file mtime $eco_build/0_before.odb [clock seconds]
  define_process_corner -ext_model_index 0 X
  extract $spef
} elseif {![file exists $spef]} {
  error "no $spef, the functional session extracts it"
}
read_parasitics $spef

# constraints of the built tree
# The SDC sets port loads, which are timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $spef

# timing
# Both corners share the session, as in the frozen flow. Neither SDC creates a generated clock,
# so no clock latency of one corner can reach the other.
foreach row [corner_slacks] {
  record [format "timing %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode {*}$row]
}
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/before_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/before_${mode}_hold.rpt

# electrical limits
# The counts come from the report itself, since the fanout counter of this STA crashes on a
# design without fanout limits. A section is left out when nothing violates it or, as for
# fanout here, when no limit is set.
foreach {corner label} {slow SS fast FF} {
  set file $reports/before_${mode}_${label}_electrical.rpt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators -max_count 100000 > $file
  set counts {slew 0 capacitance 0 fanout 0}
  set section ""
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> name]} {
      set section $name
    } elseif {[string match "*(VIOLATED)" $line]} {
      if {$section eq ""} {
        error "violation outside a section in $file: $line"
      }
      dict incr counts $section
    }
  }
  close $source
  record [format "electrical %s %s slew %d capacitance %d fanout %d" $mode $label \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

if {$mode ne "func"} {
  exit
}

# banned masters
set source [open $kit/banned.txt]
set banned [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $source] {}]]
close $source
if {![llength $banned]} {
  error "$kit/banned.txt lists no master"
}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    dict incr counts $master
  }
}
set total 0
foreach master [lsort [dict keys $counts]] {
  record "banned $master [dict get $counts $master]"
  incr total [dict get $counts $master]
}
record "banned total $total"

# insertion and skew
# The flow's clock report runs in a session of its own on the copy and the updated SPEF. Its
# exit status only states its own limits, so the figures are taken from its table.
set ::env(CLOCK_ODB) $eco_build/0_before.odb
set ::env(CLOCK_SPEF) $spef
set ::env(CLOCK_SDC) $sdc
catch {exec openroad -no_init -exit $root/flow/report_clock.tcl 2>@1} output
set log [open $reports/clock_before.log w]
puts $log $output
close $log
set found 0
foreach line [split $output \n] {
  if {[regexp {^(flops|gates|macros|all)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> kind count first last spread]} {
    record "clock $kind count $count min_ps $first max_ps $last spread_ps $spread"
    incr found
  } elseif {[regexp {^clock report: flops and macros spread (\S+) ps} $line -> skew]} {
    record "clock skew_ps $skew"
    incr found
  }
}
if {$found != 5} {
  error "clock report gave $found of its 5 figures, see $reports/clock_before.log"
}
