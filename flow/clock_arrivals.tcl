# Clock arrival at every register and SRAM clock pin, flat, for one corner

if { [info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) } {
  error "clock_arrivals.tcl: ideal clocks have no insertion delay to measure"
}
source [file join [file dirname [info script]] flat_design.tcl]

# Insertion delay and skew are limits on the tree itself, so they are taken
# without the SDC's OCV derate.
unset_timing_derate
sta::worst_slack_cmd max

# Clock ports
set ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [sta::find_pin $name]
  if { $port eq "NULL" } {
    error "clock_arrivals.tcl: no port for clock $name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$port vertices] 0] rise max]
  if { $path eq "NULL" } {
    error "clock_arrivals.tcl: no arrival at port $name"
  }
  dict set ports $name [$path arrival]
}

# Sinks
# Clock gates pass the clock on and are no sinks of the tree
set stream [open [file join $::env(FLAT_OUT) clocks_$corner.txt] w]
puts $stream "# level $level corner $corner"
set count 0
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set cell [get_property $instance ref_name]
  if { [string match ICG* $cell] } {
    continue
  }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    error "clock_arrivals.tcl: [get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set name [get_name [lindex $clocks 0]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" } {
    error "clock_arrivals.tcl: no rising clock arrival at [get_full_name $pin]"
  }
  set full [get_full_name $pin]
  set owner [expr { [regexp {^(u_ch\d+)/} $full -> partition] ? $partition : $level }]
  set kind [expr { [string match fakeram* $cell] ? "sram" : "flop" }]
  puts $stream [format "%s %s %s %.1f %s" $name $owner $kind \
    [expr { ([$path arrival] - [dict get $ports $name]) * 1e12 }] $full]
  incr count
}
close $stream
if { $count == 0 } {
  error "clock_arrivals.tcl: no register clock pin"
}
puts "clock arrivals $level $corner: $count sinks"
