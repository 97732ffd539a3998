# ECO on the routed top, before the fill: slew, setup and hold repair on
# extracted parasitics, then the signal nets routed again
#
# Repair after global route stops the top with GRT-0232, so the routed nets
# still carry the slews and hold misses that the placement estimates missed.
# Nets between channels go round the partitions, which own M1 to M6, so they
# are far longer than placement thinks.

# The loaded constraints are those read again after the clock tree
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] channel_split.tcl]

# Hook scripts run inside a procedure, so what the procedures share is global
set ::eco_spef [file join $::env(RESULTS_DIR) eco_extracted.spef]
define_process_corner -ext_model_index 0 X
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::eco_spef
  read_spef $::eco_spef
}

proc eco_violations {} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set setup [sta::endpoint_violation_count max]
  set hold [sta::endpoint_violation_count min]
  puts "eco.tcl: $slews slew, $caps capacitance, $setup setup and $hold hold violations"
  return [expr {$slews + $caps + $setup + $hold}]
}

# The route after the repair is a new one, and some nets come out longer than
# those that were repaired, so the repair leaves a margin.
proc eco_round {} {
  set block [ord::get_db_block]
  # Every net keeps its extracted parasitics, also in a round that splits a
  # few nets. The split nets and the nets that the repair adds carry only their
  # pins' load until the next round extracts them. Placement estimates for the
  # whole design in such a round hid 110 setup endpoints and 61 slews that
  # extraction showed after the route (top-route-3), and estimates laid over
  # the extracted parasitics stop the repair (EST-0104).
  channel_split::run $::env(CHANNEL_SPLIT_BUFFER)
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_connect

  # An incremental route after these edits left 319 nets open (checkConnectivity
  # in the detailed router), so every signal net is routed again from scratch.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations 30 -verbose
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_eco_drc.rpt] -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "eco.tcl: the design has unrouted nets after the ECO"
  }
}

# Rounds
# Extraction drops the detailed router's patches, so it never follows the
# last route: sign-off found 9,849 M2 min-area shapes in a database that was
# extracted after it (top-trial-2).
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  puts "eco.tcl: round $round"
  eco_extract
  eco_violations
  eco_round
}
file delete $::eco_spef

# Leaf buffers that stand far from their registers move to them, and only
# their nets are routed again
source [file join [file dirname [info script]] clock_leaves.tcl]
clock_leaves::move $::env(CLOCK_LEAF_SPAN)

# Slews after the last route
source [file join [file dirname [info script]] slew_swap.tcl]
