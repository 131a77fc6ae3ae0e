set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set sdc $::env(SDC)
set view $::env(VIEW)
set views $build/views
file mkdir $views

# one corner a session
# With both corners loaded, the fast model would take the slow corner's clock-to-output and
# hide hold misses at the top. The abstract, netlist and SDC are written at the slow corner.
set tag [dict get {slow SS fast FF abstract SS} $view]
set corner [dict get {slow slow fast fast abstract slow} $view]
define_corners $corner
source [file dirname [info script]]/libraries.tcl
read_corner_libraries $corner $tag
source $platform/liberty_suppressions.tcl

read_db $build/final.odb
read_spef $build/final.spef

# constraints
# write_timing_model counts a port's driving cell into every arc, the clock port's too, which
# made hold at the top look 23 ps better than flat timing. The models are therefore written
# from a copy of the SDC without set_driving_cell. The SDC view keeps the driving cell.
set ::clock_tree_built 1
if {$view eq "abstract"} {
  read_sdc $sdc
} else {
  set source [open $sdc]
  set text [read $source]
  close $source
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set model_sdc $build/views_model_$corner.sdc
  set copy [open $model_sdc w]
  puts $copy $text
  close $copy
  read_sdc $model_sdc
}
set_propagated_clock [all_clocks]

# The SDC sets port loads, which are timed wrongly until the SPEF is read again.
read_spef $build/final.spef

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/mamey_tex.lef
  set physical TAPCELL_ASAP7_75t_L
  foreach vt {L R SL} {
    lappend physical FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical $views/mamey_tex.v
  write_sdc -no_timestamp $views/mamey_tex.sdc
} else {
  write_timing_model -library_name mamey_tex_$tag $views/mamey_tex_$tag.lib
  puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $tag \
    [expr {1e12 * [sta::worst_slack_scene $corner max]}] [expr {1e12 * [sta::worst_slack_scene $corner min]}]]
}
