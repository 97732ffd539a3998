#!/usr/bin/env tclsh
# Gray pointer bus delay and bit-to-bit spread from the flat timing sessions, per mode and corner

set usage "usage: gray_report.tcl \[-modes M\] \[-corners C\] \[-max_delay PS\] \[-max_spread PS\] \[-rst FILE\] folder"
set options [dict create -modes {func shift} -corners {slow typical fast} -max_delay 600 -max_spread 150 -rst ""]
set arguments $argv
while { [llength $arguments] > 1 } {
  set arguments [lassign $arguments option value]
  if { ![dict exists $options $option] } {
    puts stderr $usage
    exit 2
  }
  dict set options $option $value
}
if { [llength $arguments] != 1 } {
  puts stderr $usage
  exit 2
}
set folder [lindex $arguments 0]
set max_delay [dict get $options -max_delay]
set max_spread [dict get $options -max_spread]
set modes [dict get $options -modes]
set corners [dict get $options -corners]

# Session files
# bits: {mode corner bus} -> list of {bit delay skewed_arrival launch capture}
# Parse faults stop the document; limit misses are reported in it.
set faults {}
set bits [dict create]
set bus_names {}
foreach mode $modes {
  foreach corner $corners {
    set path [file join $folder gray_${mode}_$corner.txt]
    if { ![file readable $path] } {
      lappend faults "missing $path"
      continue
    }
    set stream [open $path]
    set expected ""
    set count 0
    while { [gets $stream line] >= 0 } {
      if { [regexp {^# level (\w+) mode (\w+) corner (\w+) buses (\d+)$} $line -> level file_mode file_corner buses] } {
        if { $file_mode ne $mode || $file_corner ne $corner } {
          lappend faults "$path holds mode $file_mode corner $file_corner"
        }
        set expected $buses
        continue
      }
      if { ![regexp {^(\S+) (write|read) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+) (\S+) (\S+)$} $line \
               -> owner bus bit delay arrival capture launch_clock capture_clock] } {
        lappend faults "unparsed line in $path: $line"
        continue
      }
      set name "$owner $bus"
      if { $name ni $bus_names } {
        lappend bus_names $name
      }
      dict lappend bits [list $mode $corner $name] [list $bit $delay [expr { $arrival - $capture }] \
        $launch_clock $capture_clock]
      incr count
    }
    close $stream
    if { $expected eq "" } {
      lappend faults "no bus count in $path"
    } elseif { $count == 0 } {
      lappend faults "no Gray bits in $path"
    } else {
      set found [llength [dict keys $bits [list $mode $corner *]]]
      if { $found != $expected } {
        lappend faults "$mode $corner: $found of $expected Gray buses found"
      }
    }
  }
}
set bus_names [lsort -command { apply {{first second} {
  set order [string compare [lindex $first 0] [lindex $second 0]]
  expr { $order != 0 ? $order : [string compare [lindex $second 1] [lindex $first 1]] }
}} } $bus_names]

# Per bus, mode and corner
set rows {}
set misses {}
set worst_delay 0
set worst_spread 0
foreach mode $modes {
  foreach corner $corners {
    foreach name $bus_names {
      set key [list $mode $corner $name]
      if { ![dict exists $bits $key] } {
        lappend faults "$mode $corner: no bits of $name"
        continue
      }
      set entries [lsort -integer -index 0 [dict get $bits $key]]
      set numbers [lmap entry $entries { lindex $entry 0 }]
      if { [llength $numbers] < 2 || $numbers ne [lsort -integer -unique $numbers] \
             || [lindex $numbers 0] != 0 || [lindex $numbers end] != [llength $numbers] - 1 } {
        lappend faults "$mode $corner $name: bits {$numbers} are not 0 to n-1"
        continue
      }
      set clocks [lsort -unique [lmap entry $entries { lrange $entry 3 4 }]]
      if { [llength $clocks] != 1 || "none" in [lindex $clocks 0] } {
        lappend faults "$mode $corner $name: launch and capture clocks {$clocks} differ between bits or are missing"
        continue
      }
      lassign [lindex $clocks 0] launch_clock capture_clock
      set delays [lmap entry $entries { lindex $entry 1 }]
      set skewed [lmap entry $entries { lindex $entry 2 }]
      set delay [tcl::mathfunc::max {*}$delays]
      set spread [expr { [tcl::mathfunc::max {*}$skewed] - [tcl::mathfunc::min {*}$skewed] }]
      set worst_delay [expr { max($worst_delay, $delay) }]
      set worst_spread [expr { max($worst_spread, $spread) }]
      set result pass
      if { $delay > $max_delay } {
        set result FAIL
        lappend misses [format "%s %s %s: delay %.1f ps over %s ps" $mode $corner $name $delay $max_delay]
      }
      if { $spread > $max_spread } {
        set result FAIL
        lappend misses [format "%s %s %s: spread %.1f ps over %s ps" $mode $corner $name $spread $max_spread]
      }
      lassign $name owner bus
      lappend rows [list $mode $corner $owner $bus $launch_clock $capture_clock [llength $numbers] $delay $spread $result]
    }
  }
}
if { [llength $rows] == 0 } {
  lappend faults "no Gray bus in $folder"
}

# Text report
set lines [list [format "%-6s %-8s %-12s %-6s %-8s %-8s %4s %9s %10s  %s" \
  mode corner owner bus launch capture bits delay_ps spread_ps result]]
foreach row $rows {
  lappend lines [format "%-6s %-8s %-12s %-6s %-8s %-8s %4d %9.1f %10.1f  %s" {*}$row]
}
lappend lines "" [format "worst delay %.1f ps, worst spread %.1f ps; limits: delay %s ps, spread %s ps" \
  $worst_delay $worst_spread $max_delay $max_spread]
foreach problem [concat $faults $misses] {
  lappend lines "FAIL $problem"
}
set report [open [file join $folder gray_report.txt] w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Document
proc rst_table { header rows } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %- $width s }] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return $lines
}

set rst [dict get $options -rst]
if { $rst ne "" && [llength $faults] == 0 } {
  set inputs_path [file join $folder inputs.txt]
  set commit ""
  set inputs {}
  set estimate ""
  if { ![file readable $inputs_path] } {
    lappend faults "missing $inputs_path"
  } else {
    set stream [open $inputs_path]
    while { [gets $stream line] >= 0 } {
      if { [regexp {^commit (\S+)$} $line -> commit] } {
        continue
      }
      if { [regexp {^input ([0-9a-f]{32}) (\S+)$} $line -> digest path] } {
        lappend inputs [list $path $digest]
        continue
      }
      if { [regexp {^estimate (\S+)$} $line -> estimate] } {
        continue
      }
      lappend faults "unparsed line in $inputs_path: $line"
    }
    close $stream
    if { $commit eq "" || [llength $inputs] == 0 } {
      lappend faults "no commit or no inputs in $inputs_path"
    }
    if { $estimate ne "" } {
      lappend faults "$folder holds estimated parasitics ($estimate), not for the document"
    }
  }
  if { [llength $faults] == 0 } {
    set shown [lmap entry $inputs { lmap field $entry { string cat `` $field `` } }]
    set corner_names [dict create slow "slow (SS)" typical "typical (TT)" fast "fast (FF)"]
    set text [list \
      ".. Generated by scripts/gray_report.tcl (make gray-report) from flat timing of the routed" \
      ".. databases listed under Inputs, at commit $commit. Do not edit." \
      "" \
      "Gray pointer buses" \
      "==================" \
      "" \
      "Each channel's elastic buffer passes two Gray pointers between its clocks. The write pointer" \
      "goes from the channel's link clock into the core clock, and the read pointer goes back, so the" \
      "block has eight buses of five bits each (16 entries and one wrap bit). Every bus must reach its" \
      "first synchronizer flop within $max_delay ps, with at most $max_spread ps between its bits. We time them on the" \
      "flat block, the top's netlist with the four partition netlists linked in and each netlist's own" \
      "extracted parasitics, in both modes and at all three corners. The slow and fast corners are the" \
      "sign-off corners, and typical is reported beside them. The figures are the same in both modes," \
      "because neither depends on the clock period." \
      "" \
      "What the figures count" \
      "----------------------" \
      "" \
      "The link clock and the core clock come from independent trees, so no clock latency is common to" \
      "both ends of a bus, and we measure each figure from a point that does not depend on the other" \
      "tree." \
      "" \
      "*Delay* starts at the launching clock edge on the source flop's clock pin and ends at the first" \
      "synchronizer flop's D pin, the later of the rising and falling transitions. It leaves out the" \
      "launching tree's insertion delay, the capturing tree and the clock uncertainty, as the" \
      "constraint does (\`\`set_max_delay 600 -ignore_clock_latency\`\`, which STA checks against 600 ps" \
      "less the synchronizer's library setup time). It keeps the 5% late derate of the constraints on" \
      "every cell and net, so it is about 5% above the nominal delay." \
      "" \
      "*Spread* compares the bits at their capture flops. For each bit we take the data arrival at D," \
      "counted from the launching clock's port and so including the source flop's clock latency, and" \
      "subtract the clock arrival at that bit's synchronizer flop, counted from the capturing clock's" \
      "port. The spread is the largest of these figures less the smallest. The insertion delay of each" \
      "tree cancels, and the skew of both trees across the bus is kept. Every bit is taken at its late," \
      "derated arrival, so the derate adds no difference between bits, and the uncertainty is left out." \
      "" \
      "One extraction per netlist serves all three corners, because the platform's extraction rules" \
      "give one set of resistances and capacitances. Only the cell libraries change with the corner." \
      "" \
      "Results" \
      "-------" \
      "" \
      [format "The worst delay is %.1f ps against %s ps and the worst spread %.1f ps against %s ps." \
        $worst_delay $max_delay $worst_spread $max_spread] \
      [expr { [llength $misses] == 1 ? "One figure misses its limit (marked FAIL below)." \
        : [llength $misses] ? "[llength $misses] figures miss their limits (marked FAIL below)." \
        : "Every bus meets both limits in every mode and corner." }] \
      ""]
    set table_rows {}
    foreach row $rows {
      lassign $row mode corner owner bus launch_clock capture_clock count delay spread result
      set channel [expr { [regexp {^u_ch(\d+)$} $owner -> number] ? $number : $owner }]
      lappend table_rows [list $mode [dict get $corner_names $corner] $channel \
        [expr { $bus eq "write" ? "write pointer" : "read pointer" }] $launch_clock $capture_clock \
        [format %.1f $delay] [format %.1f $spread] $result]
    }
    lappend text {*}[rst_table {Mode Corner Channel Bus Launch Capture "Delay (ps)" "Spread (ps)" Result} $table_rows]
    if { [llength $misses] } {
      lappend text "" "Misses:" ""
      foreach miss $misses {
        lappend text "- $miss"
      }
    }
    lappend text "" "Inputs" "------" "" \
      "The flat timing sessions read these files (MD5 digests), with the constraints of the commit above." ""
    lappend text {*}[rst_table {File MD5} $shown]
    set stream [open $rst w]
    puts $stream [join $text "\n"]
    close $stream
    puts "Gray buses: wrote $rst"
  }
}

if { [llength $faults] } {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  puts "Gray buses: [llength $faults] report faults"
  exit 1
}
if { [llength $misses] } {
  puts "Gray buses: [llength $misses] failures"
  exit 1
}
puts "Gray buses: pass"
