# Cells on the routed top's setup paths that end below the margin
#
# Runs on a copy of the database, because extraction drops the detailed
# router's patches from the database it runs in. Writes one line for each
# combinational cell of a low or regular Vt on such a path: instance, master,
# endpoint and slack in ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(SETUP_SWAP_ODB)] 6_1_fill.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef [file rootname $::env(SETUP_SWAP_ODB)].spef
write_spef $spef
read_spef $spef
file delete $spef

set margin $::env(SETUP_SWAP_MARGIN)
set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
set out [open $::env(SETUP_SWAP_OUT) w]
set listed {}
foreach end $ends {
  if {[$end is_unconstrained]} {
    continue
  }
  set slack [format "%.1f" [expr {[$end slack] * 1e12}]]
  set endpoint [get_full_name [$end pin]]
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$name in $listed || ![regexp {_ASAP7_75t_(R|L)$} $master]} {
      continue
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      continue
    }
    lappend listed $name
    puts $out "$name $master $endpoint $slack"
  }
}
close $out
puts "setup_paths.tcl: [llength $ends] endpoints below $margin ps, [llength $listed] cells listed"
