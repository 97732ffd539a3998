#!/usr/bin/env tclsh
# Gray pointer bus delay and bit-to-bit spread from the flat timing sessions, worst over corners

set options [dict create -modes {func shift} -corners {slow fast} -max_delay 600 -max_spread 150]
set arguments $argv
while { [llength $arguments] > 1 } {
  set arguments [lassign $arguments option value]
  if { ![dict exists $options $option] } {
    puts stderr "usage: gray_report.tcl \[-modes M\] \[-corners C\] \[-max_delay PS\] \[-max_spread PS\] folder"
    exit 2
  }
  dict set options $option $value
}
if { [llength $arguments] != 1 } {
  puts stderr "usage: gray_report.tcl \[-modes M\] \[-corners C\] \[-max_delay PS\] \[-max_spread PS\] folder"
  exit 2
}
set folder [lindex $arguments 0]
set max_delay [dict get $options -max_delay]
set max_spread [dict get $options -max_spread]

# Session files
# delay: {mode bus bit} -> worst delay; arrival: {mode corner bus} -> bit arrivals
set failures {}
set delay [dict create]
set arrivals [dict create]
set expected [dict create]
foreach mode [dict get $options -modes] {
  foreach corner [dict get $options -corners] {
    set path [file join $folder gray_${mode}_$corner.txt]
    if { ![file readable $path] } {
      lappend failures "missing $path"
      continue
    }
    set stream [open $path]
    set count 0
    while { [gets $stream line] >= 0 } {
      if { [regexp {^# .* buses (\d+)$} $line -> buses] } {
        dict set expected $mode $corner $buses
        continue
      }
      if { ![regexp {^(\S+) (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) } $line -> owner bus bit bit_delay arrival] } {
        lappend failures "unparsed line in $path: $line"
        continue
      }
      set key [list $mode "$owner $bus" $bit]
      if { ![dict exists $delay $key] || $bit_delay > [lindex [dict get $delay $key] 0] } {
        dict set delay $key [list $bit_delay $corner]
      }
      dict lappend arrivals [list $mode $corner "$owner $bus"] $arrival
      incr count
    }
    close $stream
    if { ![dict exists $expected $mode $corner] } {
      lappend failures "no bus count in $path"
    } elseif { $count == 0 } {
      lappend failures "no Gray bits in $path"
    }
  }
}

# Per bit
set lines {}
lappend lines [format "%-6s %-20s %4s %10s  %s" mode bus bit delay_ps corner]
foreach key [lsort -dictionary [dict keys $delay]] {
  lassign $key mode bus bit
  lassign [dict get $delay $key] bit_delay corner
  lappend lines [format "%-6s %-20s %4d %10.1f  %s" $mode $bus $bit $bit_delay $corner]
}

# Per bus
lappend lines "" [format "%-6s %-20s %4s %12s %10s %10s  %s" mode bus bits max_delay_ps spread_ps corner result]
set buses [dict create]
foreach key [dict keys $delay] {
  dict set buses [lrange $key 0 1] 1
}
foreach key [lsort -dictionary [dict keys $buses]] {
  lassign $key mode bus
  set worst_delay 0
  set bits 0
  foreach bit_key [dict keys $delay [list $mode $bus *]] {
    set worst_delay [expr { max($worst_delay, [lindex [dict get $delay $bit_key] 0]) }]
    incr bits
  }
  set spread 0
  set spread_corner ""
  foreach corner [dict get $options -corners] {
    if { ![dict exists $arrivals [list $mode $corner $bus]] } {
      lappend failures "$mode $bus missing at $corner"
      continue
    }
    set times [dict get $arrivals [list $mode $corner $bus]]
    set corner_spread [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
    if { $spread_corner eq "" || $corner_spread > $spread } {
      set spread $corner_spread
      set spread_corner $corner
    }
  }
  set result pass
  if { $worst_delay > $max_delay } {
    set result FAIL
    lappend failures [format "%s %s: delay %.1f ps over %s ps" $mode $bus $worst_delay $max_delay]
  }
  if { $spread > $max_spread } {
    set result FAIL
    lappend failures [format "%s %s: spread %.1f ps over %s ps" $mode $bus $spread $max_spread]
  }
  lappend lines [format "%-6s %-20s %4d %12.1f %10.1f %10s  %s" $mode $bus $bits $worst_delay $spread $spread_corner $result]
}

# Bus count
dict for {mode corners} $expected {
  dict for {corner count} $corners {
    set found [llength [lsearch -all -inline -glob [dict keys $arrivals] [list $mode $corner *]]]
    if { $found != $count } {
      lappend failures "$mode $corner: $found of $count Gray buses found"
    }
  }
}

lappend lines "" "limits: delay $max_delay ps, spread $max_spread ps"
set report [open [file join $folder gray_report.txt] w]
puts $report [join $lines "\n"]
puts [join $lines "\n"]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
close $report
if { [llength $failures] } {
  puts "Gray buses: [llength $failures] failures"
  exit 1
}
puts "Gray buses: pass"
