# Slews of the routed top, for eco.tcl
#
# Runs in a session of its own on a copy of the database, because extraction
# drops the detailed router's patches from the database it runs in. Writes the
# driver of every pin whose slew comes within ROUTE_SLEW_MARGIN percent of its
# limit, or whose load is over its capacitance limit, one line each:
# instance, master, pin, slew and limit in ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_SLEW_ODB)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef [file rootname $::env(ROUTE_SLEW_ODB)].spef
write_spef $spef
read_spef $spef
file delete $spef

# The cells' own limits tightened by the margin
set cell_limit [expr {320.0 * (100 - $::env(ROUTE_SLEW_MARGIN)) / 100}]
set_max_transition $cell_limit [current_design]

set report [file rootname $::env(ROUTE_SLEW_ODB)]_checks.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream

set out [open $::env(ROUTE_SLEW_OUT) w]
set count 0
foreach line $lines {
  if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
    continue
  }
  # A port's net has the port's name, and an input port drives its own net
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet $name]
    set drivers {}
    if {[get_property $port direction] ne "input" && $net ne ""} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "route_slews.tcl: no pin or port $name in the line '$line'"
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[get_property $pin direction] eq "output"} {
      set drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    puts "route_slews.tcl: $name has [llength $drivers] driving cell pins, left as it is"
    continue
  }
  set driver [lindex $drivers 0]
  set instance [get_cells -of_objects $driver]
  puts $out [format "%s %s %s %s %s" [get_full_name $instance] [get_property $instance ref_name] \
    $name $value $limit]
  incr count
}
close $out
puts "route_slews.tcl: $count pins over the limits, cells tightened to $cell_limit ps"
