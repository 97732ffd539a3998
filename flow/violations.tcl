# Every endpoint that misses setup or hold in the flat view, with its startpoint
#
# Reads the same inputs as flat_timing.tcl (flat_design.tcl and its environment)
# and writes VIOL_OUT (setup) and VIOL_OUT.hold, one line per endpoint:
# slack in ps, startpoint (the launching register's clock pin, or the input
# port), endpoint. Used to sort the misses of a run by their source.

source [file join [file dirname [info script]] flat_design.tcl]

# The path's pins run from the endpoint back to the clock source; the first
# clock pin met is the launching register's.
proc startpoint {end} {
  set previous ""
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|clk)$} $name]} {
      return $name
    }
    set previous $name
  }
  return $previous
}

foreach {min_max suffix} {max "" min .hold} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set stream [open $::env(VIOL_OUT)$suffix w]
  foreach end $ends {
    puts $stream "[format %.1f [expr {[$end slack] * 1e12}]] [startpoint $end] -> [get_full_name [$end pin]]"
  }
  close $stream
  puts "violations.tcl: [llength $ends] $min_max endpoints below zero slack"
}
