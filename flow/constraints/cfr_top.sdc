# cfr_top constraints; SDC_MODE selects func or shift, and the flow runs
# without it (mode flow)
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}

# Mode figures. The flow times func's figures with shift's minimum input
# delays. Ports without a budget of their own keep 60% of their clock's
# period outside the block, in func and in shift.
switch $mode {
  flow {
    set core_period 813.8
    set link_period 813.8
    set reg_period 10000
    set link_input_max 325
    set link_input_min 0
    set tx_output_max 410
    set sysref_input_max 365
    set reg_delay 6000
    set scan_state free
  }
  func {
    set core_period 813.8
    set link_period 813.8
    set reg_period 10000
    set link_input_max 325
    set link_input_min 40
    set tx_output_max 410
    set sysref_input_max 365
    set reg_delay 6000
    set scan_state 0
  }
  shift {
    set core_period 10000
    set link_period 10000
    set reg_period 10000
    set link_input_max 6000
    set link_input_min 0
    set tx_output_max 6000
    set sysref_input_max 6000
    set reg_delay 6000
    set scan_state 1
  }
  default {
    error "cfr_top.sdc: unknown mode $mode"
  }
}
set outside_share 0.6

# Clocks
create_clock -name coreclk -period $core_period [get_ports coreclk]
create_clock -name regclk -period $reg_period [get_ports regclk]
foreach k {0 1 2 3} {
  create_clock -name rxclk$k -period $link_period [get_ports rxclk$k]
}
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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {coreclk regclk rxclk*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The pulse SRAM has a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x21]
# The pulse SRAM has a typical view only, so it takes 10% each way
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x21]
# The partition's late and early models carry its own derates in every arc, so
# they are not derated again. Flat timing has no partition cell.
set channel_models [get_lib_cells -quiet */cfr_channel]
if {[llength $channel_models] > 0} {
  set_timing_derate -early 1.0 -cell_delay $channel_models
  set_timing_derate -late 1.0 -cell_delay $channel_models
}

set core [at_mean_arrival coreclk]
set reg [at_mean_arrival regclk]
set core_outside [expr {$outside_share * $core_period}]
set link_outside [expr {$outside_share * $link_period}]

# Link receivers, north edge
foreach k {0 1 2 3} {
  set link [at_mean_arrival rxclk$k]
  set link_inputs [get_ports [list "rx${k}_data\[*\]" rx${k}_valid rx${k}_somb]]
  set_input_delay {*}$link -max $link_input_max $link_inputs
  set_input_delay {*}$link -min $link_input_min $link_inputs
}

# Interpolators and SYSREF, south edge
set tx_outputs [get_ports {tx*_data[*] tx*_valid tx*_sat}]
set_output_delay {*}$core -max $tx_output_max $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs
set_input_delay {*}$core -max $sysref_input_max [get_ports sysref]
set_input_delay {*}$core -min 0 [get_ports sysref]

# Register port, west edge
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max $reg_delay $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max $reg_delay $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# Scan chains, west edge. Chains 0 to 3 run through each partition's link
# clock chain, 4 to 7 through the partitions' core clock chains in series,
# 8 is the top's own core clock chain and 9 its register clock chain.
foreach k {0 1 2 3} {
  set link [at_mean_arrival rxclk$k]
  set_input_delay {*}$link -max $link_outside [get_ports "scan_in\[$k\]"]
  set_input_delay {*}$link -min 0 [get_ports "scan_in\[$k\]"]
  set_output_delay {*}$link -max $link_outside [get_ports "scan_out\[$k\]"]
  set_output_delay {*}$link -min 0 [get_ports "scan_out\[$k\]"]
}
set core_chains_in [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_chains_out [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max $core_outside $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max $core_outside $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out
set reg_outside [expr {$outside_share * $reg_period}]
set_input_delay {*}$reg -max $reg_outside [get_ports {scan_in[9]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$reg -max $reg_outside [get_ports {scan_out[9]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[9]}]
if {$mode eq "func"} {
  # Scan data in func: scan_en holds every scan flop on D, so the chain carries
  # nothing the design reads. The testbench drives scan_in at random throughout.
  set_false_path -from [get_ports {scan_in[*]}]
  # Scan data in func: scan_out is sampled only while shifting
  set_false_path -to [get_ports {scan_out[*]}]
  # Scan data in func: the chain links between partitions carry nothing read
  set_false_path -to [get_pins {u_ch*/scan_in[*]}]
}
if {$mode eq "flow"} {
  # The flow keeps hold on the scan paths, which shift needs, and leaves setup to shift's 10 ns
  set_false_path -setup -from [get_ports {scan_in[*] scan_en scan_mode}]
  # Chain ends: setup left to shift, as above
  set_false_path -setup -to [get_ports {scan_out[*]}]
  # Chain links between partitions: setup left to shift, as above
  set_false_path -setup -to [get_pins {u_ch*/scan_in[*]}]
}
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $core_outside $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
set_input_delay {*}$reg -max $reg_outside -add_delay $scan_controls
set_input_delay {*}$reg -min 0 -add_delay $scan_controls
foreach k {0 1 2 3} {
  set link [at_mean_arrival rxclk$k]
  set_input_delay {*}$link -max $link_outside -add_delay $scan_controls
  set_input_delay {*}$link -min 0 -add_delay $scan_controls
}

# Raw resets
# The raw resets have no input delay: the bounds below are their only timing.
set asynchronous_inputs [get_ports {core_rst_n reg_rst_n rx*_rst_n}]
# Raw core reset, asynchronous to every clock, bounded to its two-flop synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins *u_core_reset_sync.first*/D]
# Raw core reset: its synchronizer absorbs a hold miss
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins *u_core_reset_sync.first*/D]
# Raw register reset, asynchronous to every clock, bounded to its two-flop synchronizer
set_max_delay 600 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_pins *u_reg_reset_sync.first*/D]
# Raw register reset: its synchronizer absorbs a hold miss
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins *u_reg_reset_sync.first*/D]
foreach k {0 1 2 3} {
  # Raw link reset, passed to the partition, which synchronizes it on its own link clock
  set_max_delay 600 -ignore_clock_latency -from [get_ports rx${k}_rst_n] -to [get_pins u_ch$k/rx_rst_n]
  # Raw link reset: the partition's synchronizer absorbs a hold miss
  set_false_path -hold -from [get_ports rx${k}_rst_n] -to [get_pins u_ch$k/rx_rst_n]
}

# Register bridge, register clock into core clock
# Request level, bounded so that it arrives within one core cycle
set_max_delay 600 -ignore_clock_latency -from [get_clocks regclk] -to [get_pins *u_reg_bridge.u_request_sync.sync_first*/D]
# Request level: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks regclk] -to [get_pins *u_reg_bridge.u_request_sync.sync_first*/D]
# Held access bus, captured only once the synchronized request is high, so one core cycle bounds it
set_max_delay 600 -ignore_clock_latency -from [get_clocks regclk] -to [get_pins {*u_reg_bridge.command_write*/D *u_reg_bridge.command_addr*/D *u_reg_bridge.command_wdata*/D}]
# Held access bus is stable for two core cycles before capture, so hold cannot fail
set_false_path -hold -from [get_clocks regclk] -to [get_pins {*u_reg_bridge.command_write*/D *u_reg_bridge.command_addr*/D *u_reg_bridge.command_wdata*/D}]

# Register bridge, core clock into register clock
# Acknowledge level, bounded so that it arrives within one register cycle
set_max_delay 600 -ignore_clock_latency -from [get_clocks coreclk] -to [get_pins *u_reg_bridge.u_acknowledge_sync.sync_first*/D]
# Acknowledge level: the synchronizer absorbs a hold miss
set_false_path -hold -from [get_clocks coreclk] -to [get_pins *u_reg_bridge.u_acknowledge_sync.sync_first*/D]
# Held read data, captured only once the synchronized acknowledge is high
set_max_delay 600 -ignore_clock_latency -from [get_clocks coreclk] -to [get_pins *u_reg_bridge.read_data*/D]
# Held read data is stable for two register cycles before capture, so hold cannot fail
set_false_path -hold -from [get_clocks coreclk] -to [get_pins *u_reg_bridge.read_data*/D]
