# the Makefile pins the thread count, since routing repeats exactly only at a fixed count
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set sdc $::env(SDC)

# corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
source $platform/liberty_suppressions.tcl

# cells kept out of every repair
# fractional drives are the platform's own exclusions. DFFHQx4 has no scan twin, scan flops
# are sized only within LVT, and clock gates stay as the RTL instantiates them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL ICG*}

# stage database with constraints and wire models
proc read_stage {name} {
  global platform sdc dont_use
  read_db $::env(BUILD_DIR)/$name
  set_dont_use $dont_use
  read_sdc $sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}
