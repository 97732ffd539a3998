# ECO on the routed top, before the fill: slew and hold repair on extracted
# parasitics, then the signal nets routed again
#
# Repair after global route stops the top with GRT-0232, so the routed nets
# still carry the slews and hold misses that the placement estimates missed.

# The loaded constraints are those read again after the clock tree
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_before.spef]
write_spef $spef
read_spef $spef

if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

# An incremental route after these edits left 319 nets open (checkConnectivity
# in the detailed router), so every signal net is routed again from scratch.
set block [ord::get_db_block]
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
file delete $spef
