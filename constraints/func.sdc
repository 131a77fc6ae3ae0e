source /opt/signoff/sdc.tcl

# registers found by full name, so the same query serves flat and hierarchical netlists
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode keeps both reset synchronizers in the reset path
set_case_analysis 0 [get_ports test_mode]
# scan enable is held low in functional mode, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# texel bus
set core [at_mean_arrival core_clk]
set texel_inputs [get_ports {tex_valid tex_data[*]}]
set_input_delay {*}$core -max 410 $texel_inputs
set_input_delay {*}$core -min 0 $texel_inputs
set_output_delay {*}$core -max 410 [get_ports tex_ready]
set_output_delay {*}$core -min 0 [get_ports tex_ready]

# sample bus
set sample_outputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max 365 [get_ports smp_ready]
set_input_delay {*}$core -min 0 [get_ports smp_ready]
set_output_delay {*}$core -max 365 $sample_outputs
set_output_delay {*}$core -min 0 $sample_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# handshake crossing
# Each crossing path is bounded to one core period. A held word is used only after the level beside it
# has passed both synchronizer flops, at least one receiving clock period later, so the word has settled by then.
set request [registers_named {*u_ring_node?request$*}]
set request_first [registers_named {*u_core_registers?u_request_sync?stage1*}]
set held_word [registers_named {*u_ring_node?held_word*}]
# synthesis names the command data and write flops after the outputs they drive
set command [concat [registers_named {*u_core_registers?command_*}] [registers_named {*u_core_registers?ring_wdata*}] \
  [registers_named {*u_core_registers?ring_write*}]]
set ack [registers_named {*u_core_registers?ack$*}]
set ack_first [registers_named {*u_ring_node?u_ack_sync?stage1*}]
set ack_word [concat [registers_named {*u_core_registers?ack_busy*}] [registers_named {*u_core_registers?ack_data*}]]

# request level into its core synchronizer, asynchronous to core_clk
set_max_delay 909 -ignore_clock_latency -from $request -to $request_first
# no hold relation exists between asynchronous clocks
set_false_path -hold -from $request -to $request_first
# command word held stable while the request is high, captured after the synchronizer
set_max_delay 909 -ignore_clock_latency -from $held_word -to $command
# command word hold is covered by the handshake, not by clock edges
set_false_path -hold -from $held_word -to $command
# acknowledge level into its ring synchronizer, asynchronous to ring_clk
set_max_delay 909 -ignore_clock_latency -from $ack -to $ack_first
# no hold relation exists between asynchronous clocks
set_false_path -hold -from $ack -to $ack_first
# response word held stable while the acknowledge is high, captured after the synchronizer
set_max_delay 909 -ignore_clock_latency -from $ack_word -to $held_word
# response word hold is covered by the handshake, not by clock edges
set_false_path -hold -from $ack_word -to $held_word

# resets
# The reset ports take a clock only so that their paths have an arrival, and each bound replaces the setup check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# asynchronous reset, bounded to one core period into the first stage of its synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# asynchronous reset input has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
# asynchronous reset, bounded to one core period into the first stages of its two synchronizers,
# the ring domain's and the core side's copy that arms the crossing
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# asynchronous reset input has no hold relation to ring_clk or core_clk
set_false_path -hold -from [get_ports ring_rst_n]

# scan chains 0 to 7
# The scan ports are idle in functional mode but wired to the chain ends, so they keep a budget here instead of a cut.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 410 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 410 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# scan chain 8
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
