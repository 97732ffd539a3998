# Flat setup and hold across the hierarchy, partition boundary paths and Gray pointer buses

source [file join [file dirname [info script]] flat_design.tcl]

set out $::env(FLAT_OUT)
set name "${mode}_$corner"
set summary [open [file join $out summary_$name.txt] w]
set failures {}

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

proc figure { found } {
  if { $found eq "" } {
    return "none"
  }
  return "[ps [lindex $found 0]] ps ([lindex $found 2])"
}

# Worst slack of a set of path ends, with the group or endpoint it came from
proc worst { ends } {
  set found {}
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    set slack [$end slack]
    if { $found eq "" || $slack < [lindex $found 0] } {
      set found [list $slack [get_full_name [$end pin]]]
    }
  }
  return $found
}

# Every group and every boundary fails on a worst setup or hold slack below zero
proc slack_check { what setup hold } {
  foreach {check worst} [list setup $setup hold $hold] {
    if { $worst ne "" && [lindex $worst 0] < 0 } {
      lappend ::failures "$what $check slack [ps [lindex $worst 0]] ps below zero at [lindex $worst 1]"
    }
  }
}

# Setup and hold by path group
report_checks -path_delay max -group_path_count 20 -format end > [file join $out setup_$name.rpt]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> [file join $out setup_$name.rpt]
report_checks -path_delay min -group_path_count 20 -format end > [file join $out hold_$name.rpt]
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> [file join $out hold_$name.rpt]

set worst_setup {}
set worst_hold {}
puts $summary [format "%-14s %12s %12s  %s" group setup_ps hold_ps "worst setup endpoint"]
foreach group [sta::path_group_names] {
  if { $group eq "unconstrained" } {
    continue
  }
  set setup [worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]]
  set hold [worst [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 1]]
  if { $setup eq "" && $hold eq "" } {
    continue
  }
  set setup_text [expr { $setup eq "" ? "-" : [ps [lindex $setup 0]] }]
  set hold_text [expr { $hold eq "" ? "-" : [ps [lindex $hold 0]] }]
  puts $summary [format "%-14s %12s %12s  %s" $group $setup_text $hold_text [lindex $setup 1]]
  slack_check "group $group" $setup $hold
  if { $setup ne "" && ($worst_setup eq "" || [lindex $setup 0] < [lindex $worst_setup 0]) } {
    set worst_setup [list {*}$setup $group]
  }
  if { $hold ne "" && ($worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 0]) } {
    set worst_hold [list {*}$hold $group]
  }
}
if { $worst_setup eq "" || $worst_hold eq "" } {
  lappend failures "no constrained setup or hold path"
}
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
puts $summary "setup TNS $setup_tns ps, hold TNS $hold_tns ps"

# Unconstrained endpoints, listed for review
check_setup -verbose -unconstrained_endpoints > [file join $out unconstrained_$name.rpt]
set stream [open [file join $out unconstrained_$name.rpt]]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} [read $stream] -> unconstrained
close $stream
puts $summary "unconstrained endpoints: $unconstrained"

# Partition boundary
# Paths through the partition pins at the top, through the ports at partition
# level. The scan chains carry nothing in func, where scan enable is held low
# and the top false-paths them, so scan paths are required in shift only.
set boundaries {
  rx {rx_data* rx_valid rx_somb rx_rst_n}
  tx {tx_data* tx_valid tx_sat}
  pm {pm_read* pm_addr* pm_data*}
  cfg/stat {cfg_* stat_* align_* core_rst_n}
  scan {scan_in* scan_out* scan_en scan_mode}
}
set boundary_report [file join $out boundary_$name.rpt]
close [open $boundary_report w]
set worst_boundary {}
puts $summary [format "\n%-14s %12s %12s  %s" boundary setup_ps hold_ps "worst setup endpoint"]
dict for {boundary patterns} $boundaries {
  if { $level eq "top" } {
    set points [get_pins -quiet [lmap pattern $patterns { string cat "u_ch*/" $pattern }]]
  } else {
    set points [get_ports -quiet $patterns]
  }
  if { [llength $points] == 0 } {
    lappend failures "no $boundary pins"
    continue
  }
  set setup [worst [find_timing_paths -path_delay max -through $points -group_path_count 1]]
  set hold [worst [find_timing_paths -path_delay min -through $points -group_path_count 1]]
  if { $setup eq "" && !($boundary eq "scan" && $mode eq "func") } {
    lappend failures "no constrained path through the $boundary pins"
  }
  set channel [open $boundary_report a]
  puts $channel "\n==== $boundary, setup"
  close $channel
  report_checks -path_delay max -through $points -group_path_count 5 -format full_clock_expanded >> $boundary_report
  set channel [open $boundary_report a]
  puts $channel "\n==== $boundary, hold"
  close $channel
  report_checks -path_delay min -through $points -group_path_count 5 -format full_clock_expanded >> $boundary_report
  set setup_text [expr { $setup eq "" ? "-" : [ps [lindex $setup 0]] }]
  set hold_text [expr { $hold eq "" ? "-" : [ps [lindex $hold 0]] }]
  puts $summary [format "%-14s %12s %12s  %s" $boundary $setup_text $hold_text [lindex $setup 1]]
  slack_check "boundary $boundary" $setup $hold
  if { $setup ne "" && ($worst_boundary eq "" || [lindex $setup 0] < [lindex $worst_boundary 0]) } {
    set worst_boundary [list {*}$setup $boundary]
  }
}

# Gray pointer buses
# Each bit is timed from its source flop's clock pin to the first synchronizer
# flop's D. The delay leaves the launch clock's latency out, the arrival keeps
# it, and the capture figure is the clock arrival at the synchronizer flop, so
# that the spread between bits can include the skew of both trees.
# An ideal clock's pin arrival holds the unbuffered net's delay, which the
# data path does not start from, so it counts as zero.
set buses {
  write u_buffer.u_write.wr_ptr_gray u_buffer.u_wr_ptr_sync.sync_first
  read u_buffer.u_read.rd_ptr_gray u_buffer.u_rd_ptr_sync.sync_first
}
# GRAY_BUSES replaces the list, in the same form
if { [info exists ::env(GRAY_BUSES)] } {
  set buses $::env(GRAY_BUSES)
}
set owners [expr { $level eq "top" ? $partitions : {cfr_channel} }]
set gray [open [file join $out gray_$name.txt] w]
puts $gray "# level $level mode $mode corner $corner buses [expr { [llength $owners] * [llength $buses] / 3 }]"
set gray_max 0
foreach owner $owners {
  set prefix [expr { $level eq "top" ? "$owner/" : "" }]
  foreach {bus source target} $buses {
    set flops {}
    foreach {role stem} [list source $source target $target] {
      foreach cell [get_cells -quiet "$prefix$stem*"] {
        set leaf [get_property $cell name]
        if { [regexp "^[string map {. \\.} $stem]\\\[(\\d+)\\\]" $leaf -> bit] } {
          dict set flops $role $bit $cell
        }
      }
    }
    if { ![dict exists $flops source] || ![dict exists $flops target] } {
      lappend failures "Gray bus $owner $bus not found ($prefix$source to $prefix$target)"
      continue
    }
    set bits [lsort -integer [dict keys [dict get $flops source]]]
    if { $bits ne [lsort -integer [dict keys [dict get $flops target]]] } {
      lappend failures "Gray bus $owner $bus has source bits {$bits} and synchronizer bits {[lsort -integer [dict keys [dict get $flops target]]]}"
      continue
    }
    foreach bit $bits {
      set clock_pin [[dict get $flops source $bit] find_pin CLK]
      set data_pin [[dict get $flops target $bit] find_pin D]
      set ends [find_timing_paths -path_delay max -unconstrained -from $clock_pin -to $data_pin]
      if { [llength $ends] == 0 } {
        lappend failures "no path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
        continue
      }
      set arrival [[[lindex $ends 0] path] arrival]
      set capture_pin [[dict get $flops target $bit] find_pin CLK]
      set launch 0
      set capture 0
      if { $::clock_tree_built } {
        set clock_arrivals {}
        foreach pin [list $clock_pin $capture_pin] {
          set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
          if { $clock_path eq "NULL" } {
            lappend failures "no clock arrival at [get_full_name $pin]"
            break
          }
          lappend clock_arrivals [$clock_path arrival]
        }
        if { [llength $clock_arrivals] != 2 } {
          continue
        }
        lassign $clock_arrivals launch capture
      }
      set clock_names {}
      foreach pin [list $clock_pin $capture_pin] {
        set names [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
        lappend clock_names [expr { [llength $names] ? [join $names ,] : "none" }]
      }
      set delay [expr { $arrival - $launch }]
      set gray_max [expr { max($gray_max, $delay) }]
      puts $gray [format "%s %s %d %.1f %.1f %.1f %s %s %s %s" $owner $bus $bit [expr { $delay * 1e12 }] \
        [expr { $arrival * 1e12 }] [expr { $capture * 1e12 }] {*}$clock_names \
        [get_full_name $clock_pin] [get_full_name $data_pin]]
    }
  }
}
close $gray
puts $summary "\nGray pointer buses: worst delay [ps $gray_max] ps"
foreach failure $failures {
  puts $summary "FAIL $failure"
}
close $summary

set line [format "flat %s %s %s: setup %s TNS %s ps, hold %s TNS %s ps, boundary setup %s, Gray %s ps" \
  $level $mode $corner [figure $worst_setup] $setup_tns [figure $worst_hold] $hold_tns \
  [figure $worst_boundary] [ps $gray_max]]
if { [llength $failures] } {
  foreach failure $failures {
    puts "flat_timing.tcl: $failure"
  }
  puts "$line, FAIL"
  exit 1
}
puts $line
