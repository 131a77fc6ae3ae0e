# the Makefile pins the thread count, since routing repeats exactly only at a fixed count
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set sdc $::env(SDC)

# corners
source [file dirname [info script]]/libraries.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  read_corner_libraries $corner $tag
}
source $platform/liberty_suppressions.tcl

# cells kept out of every repair
# fractional drives are the platform's own exclusions. DFFHQx4 has no scan twin, scan flops
# are sized only within LVT, and clock gates stay as the RTL instantiates them. The kit-update
# ECO passes its own list, RC set-up and extraction rules through the environment, so that the
# same stage scripts serve both.
set dont_use_file [expr {[info exists ::env(DONT_USE_FILE)] ? $::env(DONT_USE_FILE) : "[file dirname [info script]]/dont_use.txt"}]
set source [open $dont_use_file]
set dont_use [regexp -all -inline {\S+} [read $source]]
close $source
if {![llength $dont_use]} {
  error "$dont_use_file lists no cell"
}
set rc_setup [expr {[info exists ::env(RC_SETUP)] ? $::env(RC_SETUP) : "$platform/setRC.tcl"}]
set rcx_rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$platform/rcx_patterns.rules"}]
foreach file [list $rc_setup $rcx_rules] {
  if {![file exists $file]} {
    error "no $file"
  }
}

# stage database with constraints and wire models
proc read_stage {name} {
  global platform sdc dont_use rc_setup
  read_db $::env(BUILD_DIR)/$name
  set_dont_use $dont_use
  read_sdc $sdc
  source $rc_setup
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}
