# Port figures of a level's timing model, nominal or under the level's derates
#
# write_timing_model leaves the SDC's derates out of every arc and writes one
# clock-to-output delay, the latest. scripts/derate_model.py checks the nominal
# figures against the written model and folds the derated ones into a late and
# an early library. A level above the partitions is measured nominal on the
# partition models that its views were written with, and derated on the
# partitions' late and early libraries.

set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set measure $::env(VIEW_MEASURE)
if {$measure ni {nominal derated}} {
  error "model_timing.tcl: unknown measure $measure"
}
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  error "model_timing.tcl: unknown mode $mode"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)

# Design as the views session has it
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_${process}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}

# Partition models that carry their own derates, late and early
if {[info exists ::env(VIEW_MODEL_LATE)]} {
  foreach late $::env(VIEW_MODEL_LATE) early $::env(VIEW_MODEL_EARLY) {
    read_liberty -max [string map [list CORNER $corner] $late]
    read_liberty -min [string map [list CORNER $corner] $early]
  }
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc [file join $out ${name}_views.sdc]
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_scan_enable.tcl]
}
read_spef [file join $out ${name}_$corner.spef]
set_clock_latency -source 0 [all_clocks]
if {$measure eq "nominal"} {
  unset_timing_derate
} else {
  # Input transitions of the level's own SDC, for the data inputs only. The
  # driver's delay stays out of the figures, its slew goes in.
  set source [open $::env(VIEW_SDC)]
  set drivers 0
  while {[gets $source line] >= 0} {
    if {[regexp {^set_driving_cell\y.*\[all_inputs -no_clocks\]\s*$} $line]} {
      eval $line
      incr drivers
    }
  }
  close $source
  if {$drivers != 1} {
    error "model_timing.tcl: expected one driving cell for the data inputs in $::env(VIEW_SDC), found $drivers"
  }
}
if {$measure eq "derated" && [info exists ::env(VIEW_MODEL_CELLS)]} {
  foreach cell_name $::env(VIEW_MODEL_CELLS) {
    set cells [get_lib_cells -quiet */$cell_name]
    if {[llength $cells] != 2} {
      error "model_timing.tcl: expected a late and an early $cell_name, found [llength $cells]"
    }
    set_timing_derate -early 1.0 -cell_delay $cells
    set_timing_derate -late 1.0 -cell_delay $cells
  }
}

proc ps { seconds } {
  return [format "%.4f" [expr { $seconds * 1e12 }]]
}

# The launching clock of a data path, from its tag. Every register of the level
# launches on the rising edge, and every clock rises at 0.
proc launch_clock { path { rising 1 } } {
  # A raw reset has no input delay; its bound is a max-delay from the port
  if { !$rising && [regexp {^\S+ \S+ \S+ unclocked } [$path tag]] } {
    return unclocked
  }
  if { ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge] } {
    error "model_timing.tcl: no launching clock in tag [$path tag]"
  }
  if { $rising && $edge ne "^" } {
    error "model_timing.tcl: [get_full_name [$path pin]] launched on a falling edge of $clock"
  }
  return $clock
}

# Start of the data delay from an input. Nominal, as write_timing_model counts
# it, from the port with an ideal input. Derated, from the first pin after the
# port, under the SDC's driving cell: the level above adds its own driver's delay
# into the pin's capacitance, and the driver's slew is in the rest of the path.
proc data_start { port path transition min_max } {
  set clock [launch_clock $path 0]
  set pin [sta::get_port_pin_error port $port]
  if { $::measure eq "derated" } {
    set pins [$path pins]
    if { [get_full_name [lindex $pins end]] ne [get_full_name $pin] } {
      error "model_timing.tcl: a path from [get_full_name $port] starts at [get_full_name [lindex $pins end]]"
    }
    set pin [lindex $pins end-1]
    set arrival [pin_arrival $pin $transition $min_max $clock]
    dict set ::wire_starts [list [get_full_name $port] $transition $min_max $clock] [list $pin $arrival]
    return $arrival
  }
  return [pin_arrival $pin $transition $min_max $clock]
}

# Derated input figures from the port under a lumped load. A chip's STA drives
# the model's pin capacitance, which holds the wire inside, as one lumped load,
# and the SDC's driver is slower into the wire's RC (8 ps into 2 kOhm and
# 10.5 fF at cfg_stage1_threshold[7], SS). Each port's net is lumped at its
# total capacitance after every other figure is taken, and the difference of
# the two starts goes into the port's setup and hold figures.
proc lumped_start_shifts {} {
  set shifts {}
  array set no_keys {}
  set scene [sta::parse_scene_or_default no_keys]
  foreach port_name [lsort -unique [lmap key [dict keys $::wire_starts] {lindex $key 0}]] {
    set net [get_nets -quiet $port_name]
    if { [llength $net] != 1 } {
      error "model_timing.tcl: no net $port_name at its port"
    }
    set capacitance [$net capacitance $scene max]
    sta::set_pi_model $port_name [sta::capacitance_sta_ui $capacitance] 0 0
    foreach load [get_pins -quiet -of_objects $net] {
      if { [$load is_load] } {
        sta::set_elmore $port_name [get_full_name $load] 0
      }
    }
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  dict for {key start} $::wire_starts {
    lassign $key port_name transition min_max clock
    lassign $start pin wire_start
    set lumped [pin_arrival $pin $transition $min_max $clock]
    set shift [expr { $wire_start - $lumped }]
    set short [list $port_name $transition $min_max]
    if { [dict exists $shifts $short] && abs([dict get $shifts $short] - $shift) > 0.05e-12 } {
      error "model_timing.tcl: $port_name $transition $min_max starts differ by launching clock"
    }
    dict set shifts $short $shift
  }
  return $shifts
}

proc pin_arrival { pin transition min_max clock } {
  set vertex [lindex [$pin vertices] end]
  set arrival ""
  set paths [$vertex path_iterator $transition $min_max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [string match "*(clock *" [$path tag]] || [launch_clock $path 0] ne $clock } {
      continue
    }
    if { $arrival eq "" } {
      set arrival [$path arrival]
    } else {
      set arrival [tcl::mathfunc::$min_max $arrival [$path arrival]]
    }
  }
  $paths finish
  if { $arrival eq "" } {
    error "model_timing.tcl: no arrival from $clock at [get_full_name $pin]"
  }
  return $arrival
}

# Setup and hold margins of an input, as write_timing_model takes them: the data
# delay from the port against the capturing clock's delay from its port, worst
# over every endpoint
proc input_figures { port } {
  set figures {}
  foreach transition {rise fall} {
    foreach {min_max check} {max setup min hold} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $min_max \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if { [$end is_unconstrained] || !([$end is_check] || [$end is_path_delay]) } {
          continue
        }
        set role [$end check_role]
        if { $role ni {setup hold recovery removal} } {
          continue
        }
        set data [expr { [$end data_arrival_time] - [data_start $port [$end path] $transition $min_max] }]
        set clock_delay [$end target_clk_delay]
        if { $check eq "setup" } {
          set margin [expr { $data - $clock_delay + [$end margin] }]
        } else {
          set margin [expr { $clock_delay + [$end margin] - $data }]
        }
        set key [list [get_name [$end target_clk]] $transition $check]
        if { ![dict exists $figures $key] || $margin > [dict get $figures $key] } {
          dict set figures $key $margin
        }
      }
    }
  }
  return $figures
}

# Clock-to-output arrivals of an output, latest and earliest, by launching
# clock. They are read from every path at the port, constrained or not, as
# write_timing_model reads them.
proc output_figures { port } {
  set figures {}
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach transition {rise fall} {
    foreach {min_max side pick} {max late max min early min} {
      set paths [$vertex path_iterator $transition $min_max]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [string match "*(clock *" [$path tag]] } {
          continue
        }
        set key [list [launch_clock $path] $transition $side]
        set arrival [$path arrival]
        if { ![dict exists $figures $key] } {
          dict set figures $key $arrival
        } else {
          dict set figures $key [tcl::mathfunc::$pick $arrival [dict get $figures $key]]
        }
      }
      $paths finish
    }
  }
  return $figures
}

# Earliest and latest clock arrival at the level's registers, by clock
proc clock_figures {} {
  set figures {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach {side pick} {min min max max} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] } {
          continue
        }
        set key [list $clock $side]
        set arrival [$path arrival]
        if { ![dict exists $figures $key] } {
          dict set figures $key $arrival
        } else {
          dict set figures $key [tcl::mathfunc::$pick $arrival [dict get $figures $key]]
        }
      }
      $paths finish
    }
  }
  return $figures
}

proc measure { label stream } {
  set ::wire_starts {}
  set inputs {}
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set ports 0
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if { $port_name in $clock_ports } {
      continue
    }
    if { $direction eq "input" } {
      dict for {key value} [input_figures $port] {
        dict set inputs [list $port_name {*}$key] $value
      }
    } elseif { $direction eq "output" } {
      dict for {key value} [output_figures $port] {
        puts $stream "$label output $port_name $key [ps $value]"
      }
      set load [expr { [sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max] }]
      puts $stream "$label load $port_name [format %.4f [expr { $load * 1e15 }]]"
    } else {
      continue
    }
    incr ports
  }
  dict for {key value} [clock_figures] {
    puts $stream "$label clock $key [ps $value]"
  }

  # Input figures last, once the clock figures are taken on the extracted nets
  set shifts [expr { $label eq "derated" ? [lumped_start_shifts] : {} }]
  dict for {key value} $inputs {
    lassign $key port_name clock transition check
    set min_max [expr { $check eq "setup" ? "max" : "min" }]
    if { $label eq "derated" } {
      if { ![dict exists $shifts [list $port_name $transition $min_max]] } {
        error "model_timing.tcl: no lumped start for $port_name $transition $min_max"
      }
      set shift [dict get $shifts [list $port_name $transition $min_max]]
      set value [expr { $check eq "setup" ? $value + $shift : $value - $shift }]
    }
    puts $stream "$label input $port_name $clock $transition $check [ps $value]"
  }
  puts $stream "$label ports $ports"
}

set stream [open $::env(VIEW_FIGURES).part w]
measure $measure $stream
close $stream
file rename -force $::env(VIEW_FIGURES).part $::env(VIEW_FIGURES)
puts "model_timing.tcl: $name $mode $corner $measure figures in $::env(VIEW_FIGURES)"
