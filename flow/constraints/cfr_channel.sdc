# cfr_channel constraints; SDC_MODE selects func or shift, and the flow runs
# without it (mode flow)
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Mode figures. The flow times func's figures with shift's minimum input
# delays. In func the top keeps 45 ps of the link and interpolator
# budgets for its port buffers and strip, and flop-to-flop paths between the
# levels share the cycle evenly. In shift every port keeps 60% of its period.
switch $mode {
  flow {
    set core_period 813.8
    set link_period 813.8
    set link_input_max 370
    set link_input_min 0
    set tx_output_max 455
    set boundary_share 0.5
    set scan_state free
  }
  func {
    set core_period 813.8
    set link_period 813.8
    set link_input_max 370
    set link_input_min 40
    set tx_output_max 455
    set boundary_share 0.5
    set scan_state 0
  }
  shift {
    set core_period 10000
    set link_period 10000
    set link_input_max 6000
    set link_input_min 0
    set tx_output_max 6000
    set boundary_share 0.6
    set scan_state 1
  }
  default {
    error "cfr_channel.sdc: unknown mode $mode"
  }
}


# Clocks
create_clock -name coreclk -period $core_period [get_ports coreclk]
create_clock -name rxclk -period $link_period [get_ports rxclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# In the flow, scan_en and scan_mode stay free, so that their nets are buffered,
# the clock gates pass the clock and hold repair covers the shift paths.
if {$scan_state ne "free"} {
  # Scan enable is held by mode: 0 in functional use, 1 while shifting
  set_case_analysis $scan_state [get_ports scan_en]
  # Scan mode is held by mode: in shift it bypasses the reset synchronizers
  set_case_analysis $scan_state [get_ports scan_mode]
}

# Drivers, loads and derates
# Clock pins: a driving cell for the partition's own flow and sign-off, and a
# transition budget for the timing views. The views are written without the
# driving cells (the top drives the pins with its own tree), and OpenSTA then
# applies the budget, which it ignores while a driving cell is set. Each
# figure is the SS slew that the top's tree gives at the pin on the partition's
# view (21.5 to 22.4 ps on coreclk, 23.8 to 23.9 ps on rxclk in signoff-clean-5),
# rounded up. At 65 ps on coreclk the views placed the partition's registers
# 3 ps later than flat timing does. The top's clock report holds its tree to
# these figures at every partition pin.
set coreclk_pin_transition 30
set rxclk_pin_transition 25
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {coreclk rxclk}]
set_input_transition $coreclk_pin_transition [get_ports coreclk]
set_input_transition $rxclk_pin_transition [get_ports rxclk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set core [at_mean_arrival coreclk]
set link [at_mean_arrival rxclk]
set core_boundary [expr {$boundary_share * $core_period}]
set link_boundary [expr {$boundary_share * $link_period}]

# Link receiver, north edge
set link_inputs [get_ports {rx_data[*] rx_valid rx_somb}]
set_input_delay {*}$link -max $link_input_max $link_inputs
set_input_delay {*}$link -min $link_input_min $link_inputs

# Interpolator, south edge
set tx_outputs [get_ports {tx_data[*] tx_valid tx_sat}]
set_output_delay {*}$core -max $tx_output_max $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs

# Top registers, south edge
set top_inputs [get_ports {core_rst_n align_* cfg_*}]
set_input_delay {*}$core -max $core_boundary $top_inputs
set_input_delay {*}$core -min 0 $top_inputs
set top_outputs [get_ports {stat_*}]
set_output_delay {*}$core -max $core_boundary $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Pulse memories, east edge
set memory_inputs [get_ports {pm_data[*]}]
set_input_delay {*}$core -max $core_boundary $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set memory_outputs [get_ports {pm_read[*] pm_addr[*]}]
set_output_delay {*}$core -max $core_boundary $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Scan chains, south edge: chain 0 on the link clock, chains 1 to 4 on the core clock
set_input_delay {*}$link -max $link_boundary [get_ports {scan_in[0]}]
set_input_delay {*}$link -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$link -max $link_boundary [get_ports {scan_out[0]}]
set_output_delay {*}$link -min 0 [get_ports {scan_out[0]}]
set core_chains_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max $core_boundary $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max $core_boundary $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
if {$mode eq "flow"} {
  # The flow keeps the scan controls' hold and leaves their setup to shift's 10 ns
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $core_boundary $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
set_input_delay {*}$link -max $link_boundary -add_delay $scan_controls
set_input_delay {*}$link -min 0 -add_delay $scan_controls

# Link reset
# The raw link reset has no input delay: the bound below is its only timing.
set asynchronous_inputs [get_ports rx_rst_n]
# Raw link reset, asynchronous to every clock, bounded to its two-flop synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_ports rx_rst_n] -to [get_pins *u_rx_reset_sync.first*/D]
# Raw link reset: its synchronizer absorbs a hold miss
set_false_path -hold -from [get_ports rx_rst_n] -to [get_pins *u_rx_reset_sync.first*/D]

# Elastic buffer, link clock into core clock
# Gray write pointer, bounded so that its bits reach the synchronizer within one core cycle of each other
set_max_delay 600 -ignore_clock_latency -from [get_clocks rxclk] -to [get_pins *u_wr_ptr_sync.sync_first*/D]
# Gray write pointer: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks rxclk] -to [get_pins *u_wr_ptr_sync.sync_first*/D]
# Hold acknowledge level, bounded so that it arrives within one core cycle
set_max_delay 600 -ignore_clock_latency -from [get_clocks rxclk] -to [get_pins *u_hold_ack_sync.sync_first*/D]
# Hold acknowledge level: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks rxclk] -to [get_pins *u_hold_ack_sync.sync_first*/D]
# Sticky overflow flag, bounded so that it arrives within one core cycle
set_max_delay 600 -ignore_clock_latency -from [get_clocks rxclk] -to [get_pins *u_overflow_sync.sync_first*/D]
# Sticky overflow flag: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks rxclk] -to [get_pins *u_overflow_sync.sync_first*/D]
# Synchronized link reset forwarded to the read side, bounded so that it arrives within one core cycle
set_max_delay 600 -ignore_clock_latency -from [get_clocks rxclk] -to [get_pins *u_link_up_sync.sync_first*/D]
# Forwarded link reset: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks rxclk] -to [get_pins *u_link_up_sync.sync_first*/D]
# Buffer entries into the read register, selected only after the write pointer has passed two synchronizer flops, so one core cycle bounds them
set_max_delay 600 -ignore_clock_latency -from [get_clocks rxclk] -to [get_pins *u_read.read_data*/D]
# Buffer entries are stable for two core cycles before the read register takes them, so hold cannot fail
set_false_path -hold -from [get_clocks rxclk] -to [get_pins *u_read.read_data*/D]

# Elastic buffer, core clock into link clock
# Gray read pointer, bounded so that its bits reach the synchronizer within one link cycle of each other
set_max_delay 600 -ignore_clock_latency -from [get_clocks coreclk] -to [get_pins *u_rd_ptr_sync.sync_first*/D]
# Gray read pointer: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks coreclk] -to [get_pins *u_rd_ptr_sync.sync_first*/D]
# Hold level from the read side, bounded so that it arrives within one link cycle
set_max_delay 600 -ignore_clock_latency -from [get_clocks coreclk] -to [get_pins *u_hold_sync.sync_first*/D]
# Hold level: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks coreclk] -to [get_pins *u_hold_sync.sync_first*/D]
