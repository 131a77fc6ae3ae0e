source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/synth.v
link_design mamey_tex
set_dont_use $dont_use
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "fakeram_256x64"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected eight fakeram_256x64 instances, found [llength $macros]"
}

# outline
# the die is 1.3 wide to 1 high. the core inside a margin of 2.16 um (eight rows, 45 M4
# tracks) is sized so that cells and macros fill 54% of it, then snapped to rows and sites.
# a derivative gives its die (width and height in um, on the row and site grid) in
# FLOORPLAN_DIE instead.
set margin 2.16
if {[info exists ::env(FLOORPLAN_DIE)]} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  foreach {size step} [list $core_width 0.054 $core_height 0.27] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "core size $size um is off the $step um grid"
    }
  }
} else {
  set utilization 0.54
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set die_height [expr {(4.6 * $margin + sqrt(21.16 * $margin ** 2 - 5.2 * (4 * $margin ** 2 - $core_target))) / 2.6}]
  set core_height [expr {ceil(($die_height - 2 * $margin) / 0.27) * 0.27}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {round(1.3 * $die_height * 1000) / 1000.0}]
  set core_width [expr {floor(($die_width - 2 * $margin) / 0.054) * 0.054}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macro block
# two rows of four near the centre, north row banks 0 to 3 and south row banks 4 to 7, each
# row [even R, FN][channel][odd R, N][even R, FN][channel][odd R, N]. every bank's pins face a
# channel and the middle two abut back to back. positions are snapped to 0.432 um in x (sites,
# M3 and M5 tracks) and 2.16 um in y (rows and M4 tracks, which puts every pin on a track).
set channel [expr {[info exists ::env(FLOORPLAN_CHANNEL)] ? $::env(FLOORPLAN_CHANNEL) : 15.12}]
set macro_width 16.72
set macro_height 42.0
set block_width [expr {4 * $macro_width + 2 * $channel}]
# the rows stand 1.2 um apart, which puts the north row on the 2.16 um grid too. abutted rows
# left the lowest pin of each north bank (rd_out[0], 48 nm above its edge) too close to the
# obstruction of the bank below, and the router left an M4 spacing marker at each of four.
set row_gap [expr {[info exists ::env(FLOORPLAN_ROW_GAP)] ? $::env(FLOORPLAN_ROW_GAP) : 1.2}]
set block_height [expr {2 * $macro_height + $row_gap}]
# FLOORPLAN_BLOCK moves the block's lower left corner off the centre (x and y in um).
if {[info exists ::env(FLOORPLAN_BLOCK)]} {
  lassign $::env(FLOORPLAN_BLOCK) block_x block_y
  set block_x [expr {round($block_x / 0.432) * 0.432}]
  set block_y [expr {round($block_y / 2.16) * 2.16}]
} else {
  set block_x [expr {round(($die_width - $block_width) / 2 / 0.432) * 0.432}]
  set block_y [expr {round(($die_height - $block_height) / 2 / 2.16) * 2.16}]
}
set column_x [list \
  $block_x \
  [expr {$block_x + $macro_width + $channel}] \
  [expr {$block_x + 2 * $macro_width + $channel}] \
  [expr {$block_x + 3 * $macro_width + 2 * $channel}]]
set column_orient {MY R0 MY R0}
set banks {}
foreach inst $macros {
  set bank [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  if {$bank eq "" || $bank > 7 || [dict exists $banks $bank]} {
    error "cannot take a bank number from [$inst getName]"
  }
  dict set banks $bank $inst
  set column [expr {$bank % 4}]
  set row_y [expr {$bank < 4 ? $block_y + $macro_height + $row_gap : $block_y}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] $row_y] \
    -orientation [lindex $column_orient $column]
  $inst setPlacementStatus FIRM
}

# keep-outs
# rows stop 1.08 um short of every macro edge, which leaves the router room to reach the
# pins. logic that does not belong in a channel is kept out of its mouths by a partial
# blockage 6.48 um deep at each end. the blockage starts at the first whole row clear of the
# halo, since the detailed placer treats any cell inside one, the row end caps too, as off row.
set halo 1.08
set mouth 6.48
set row_top [expr {$margin + ceil(($block_y + $block_height + $halo - $margin) / 0.27) * 0.27}]
set row_bottom [expr {$margin + floor(($block_y - $halo - $margin) / 0.27) * 0.27}]
foreach column {0 2} {
  set x1 [expr {[lindex $column_x $column] + $macro_width + $halo}]
  set x2 [expr {[lindex $column_x [expr {$column + 1}]] - $halo}]
  create_blockage -region [list $x1 $row_top $x2 [expr {$row_top + $mouth}]] -max_density 30
  create_blockage -region [list $x1 [expr {$row_bottom - $mouth}] $x2 $row_bottom] -max_density 30
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
# buses run in bit order along their edges: the texel bus on the north edge on M5 with
# core_clk at its centre, the sample bus on the south edge on M5, and the ring, resets and
# test ports on the west edge on M4. each ring input bit sits beside the output bit it is
# passed to, and the scan ports are spread along the edge so each chain starts and ends
# near its own band.
suppress_message PPL 70
proc place_edge {names edge layer pitch} {
  global die_width die_height
  set span [expr {([llength $names] - 1) * $pitch}]
  if {$edge in {north south}} {
    set start [expr {round(($die_width - $span) / 2 / 0.048) * 0.048 + 0.012}]
  } else {
    set start [expr {round(($die_height - $span) / 2 / 0.048) * 0.048 + 0.012}]
  }
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west { set location [list 0 [expr {$start + $span + $start - $position}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set texel [concat [port_names tex_valid] [port_names tex_ready] [port_names tex_data*]]
set half [expr {[llength $texel] / 2}]
set north [concat [lrange $texel 0 [expr {$half - 1}]] core_clk [lrange $texel $half end]]
place_edge $north north M5 0.672

place_edge [concat [port_names smp_valid] [port_names smp_ready] [port_names smp_data*]] south M5 0.672

set ring [concat ring_clk ring_rst_n [port_names ring_node_id*] ring_in_valid ring_out_valid]
foreach input [port_names ring_in_data*] output [port_names ring_out_data*] {
  lappend ring $input $output
}
set ring [linsert $ring [expr {[llength $ring] / 2}] core_rst_n test_mode scan_en]
set chains [llength [get_ports scan_in*]]
set stride [expr {[llength $ring] / $chains}]
set west {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend west scan_in\[$chain\] scan_out\[$chain\]
  lappend west {*}[lrange $ring [expr {$chain * $stride}] [expr {($chain + 1) * $stride - 1}]]
}
lappend west {*}[lrange $ring [expr {$chains * $stride}] end]
place_edge $west west M4 0.576

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports left unplaced"
}

write_db $build/1_floorplan.odb
