# Worst setup and hold slack at every port of a level, from its timing model or flat

set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set platform $::env(PLATFORM_DIR)
if { $side ni {flat model} } {
  error "views_check.tcl: unknown side $side"
}

if { $side eq "flat" } {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  set process [dict get {slow SS fast FF} $corner]
  set libraries [lsort [glob -nocomplain \
    $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_${process}_nldm_2\[12\]*.lib*]]
  if { [llength $libraries] != 15 } {
    error "views_check.tcl: expected 15 $process libraries, found [llength $libraries]"
  }
  foreach library $libraries {
    read_liberty $library
  }
  set level $::env(VIEWS_LEVEL)
  if { $level eq "cfr_top" } {
    # The SDC derates the SRAM by its library cell, so the cell must exist here too
    read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
  }
  # Late model for setup, early model for hold
  read_liberty -max $::env(VIEWS_LIBERTY)
  read_liberty -min $::env(VIEWS_EARLY_LIBERTY)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design ${level}_wrapper

  # The model's clock tree arcs count only on a propagated clock. On an ideal
  # clock OpenSTA takes them out of every clock-to-output arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)

  # Flat timing frees scan_en in shift and holds the scan flops' SE pins
  # instead (flow/shift_scan_enable.tcl), and the model was written the same
  # way, so its scan_en arcs are timed here too.
  if { $::env(SDC_MODE) eq "shift" } {
    unset_case_analysis [get_ports scan_en]
  }

  # The arcs carry the level's own derates, so they are not derated again
  set model [get_lib_cells -quiet */$level]
  if { [llength $model] != 2 } {
    error "views_check.tcl: expected a late and an early $level, found [llength $model]"
  }
  set_timing_derate -early 1.0 -cell_delay $model
  set_timing_derate -late 1.0 -cell_delay $model
}

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

# Worst path end of one port and its frame: the arrival at an input port, or
# the required time at an output port. The frame holds the SDC's reference
# latency, which the model can't see, and the rest of the slack is the block's.
proc port_figure { port direction min_max } {
  if { $direction eq "input" } {
    set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1]
  }
  set worst {}
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    if { $worst eq "" || [$end slack] < [$worst slack] } {
      set worst $end
    }
  }
  if { $worst eq "" } {
    return "- -"
  }
  if { $direction eq "input" } {
    set frame [[[$worst path] start_path] arrival]
  } else {
    set frame [$worst data_required_time]
  }
  return "[ps [$worst slack]] [ps $frame]"
}

set report [open $::env(VIEWS_REPORT) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  puts $report "port $name $direction setup [port_figure $port $direction max] hold [port_figure $port $direction min]"
  incr count
}
puts $report "ports $count"
close $report
puts "views_check.tcl: $side $corner, $count ports"
