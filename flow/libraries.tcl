# standard cells of the three flavours and the SRAM, at one corner
proc read_corner_libraries {corner tag} {
  set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib/fakeram_256x64.lib
}
