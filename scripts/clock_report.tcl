#!/usr/bin/env tclsh
# Clock insertion delay and skew per domain, flat, at the slow and fast corners

set root [file dirname [file dirname [file normalize [info script]]]]
set options [dict create -level top -corners {slow fast} -out [file join $root build flat_clocks] \
  -estimate "" -threads 4 -partition_skew 80 -block_skew 100 -link_insertion 350 -core_insertion 595]
set usage "usage: clock_report.tcl \[-level top|channel\] \[-corners C\] \[-out DIR\] \[-estimate STAGE\] \[-threads N\]
       \[-partition_skew PS\] \[-block_skew PS\] \[-link_insertion PS\] \[-core_insertion PS\]"
if { [llength $argv] % 2 } {
  puts stderr $usage
  exit 2
}
foreach {option value} $argv {
  if { ![dict exists $options $option] } {
    puts stderr $usage
    exit 2
  }
  dict set options $option $value
}
set level [dict get $options -level]
set out [dict get $options -out]
set estimate [dict get $options -estimate]
set threads [dict get $options -threads]
if { $level ni {top channel} } {
  puts stderr $usage
  exit 2
}
file mkdir $out

set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set ::env(PLATFORM_DIR) [file join $flow_home platforms asap7]
set ::env(FLAT_LEVEL) $level
set ::env(SDC_MODE) func
set ::env(FLAT_IDEAL_CLOCKS) 0
set ::env(CHANNEL_SDC) [file join $root flow constraints cfr_channel.sdc]
set ::env(TOP_SDC) [file join $root flow constraints cfr_top.sdc]
set results [dict create \
  channel [file join $root build chflow results asap7 cfr_channel base] \
  top [file join $root build topflow results asap7 cfr_top base]]

# Inputs
# The routed netlists with extracted SPEF, or with -estimate a database of an
# earlier stage that has a clock tree, with estimated parasitics
set levels [expr { $level eq "top" ? {channel top} : {channel} }]
if { $estimate eq "" } {
  foreach name $levels {
    set ::env([string toupper $name]_NETLIST) [file join [dict get $results $name] 6_final.v]
    set ::env([string toupper $name]_SPEF) [file join [dict get $results $name] 6_final.spef]
  }
} else {
  set views [file join $out views]
  file mkdir $views
  foreach name $levels {
    set odb [file join [dict get $results $name] $estimate.odb]
    if { ![file readable $odb] } {
      puts "clock_report.tcl: missing $odb"
      exit 1
    }
    set ::env(VIEW_ODB) $odb
    set ::env(VIEW_SPEF) [file join $views $name.spef]
    set ::env(VIEW_NETLIST) [file join $views $name.v]
    if { [catch { exec openroad -no_init -no_splash -threads $threads -exit \
        [file join $root flow flat_views.tcl] > [file join $views $name.log] 2>@1 }] } {
      puts "clock_report.tcl: views of $odb failed, see [file join $views $name.log]"
      exit 1
    }
    set ::env([string toupper $name]_NETLIST) $::env(VIEW_NETLIST)
    set ::env([string toupper $name]_SPEF) $::env(VIEW_SPEF)
  }
}

# Sessions, one per corner
set failures {}
set arrivals [dict create]
foreach corner [dict get $options -corners] {
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_OUT) $out
  set log [file join $out clocks_$corner.log]
  file delete [file join $out clocks_$corner.txt]
  if { [catch { exec sta -no_init -no_splash -threads $threads -exit \
      [file join $root flow clock_arrivals.tcl] > $log 2>@1 }] } {
    lappend failures "$corner session failed, see $log"
    continue
  }
  set stream [open [file join $out clocks_$corner.txt]]
  while { [gets $stream line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    if { ![regexp {^(\S+) (\S+) (\S+) (-?[\d.]+) \S+$} $line -> clock owner kind insertion] } {
      lappend failures "unparsed line in clocks_$corner.txt: $line"
      continue
    }
    dict lappend arrivals [list $corner $clock $owner $kind] $insertion
  }
  close $stream
}

# Domains
# Each row: name, corner, clock, owners, kinds, skew limit, insertion limit.
# An empty limit is reported only.
set partitions [expr { $level eq "top" ? {u_ch0 u_ch1 u_ch2 u_ch3} : {channel} }]
set partition_skew [dict get $options -partition_skew]
set block_skew [dict get $options -block_skew]
set link_insertion [dict get $options -link_insertion]
set core_insertion [dict get $options -core_insertion]
set rows {}
foreach corner [dict get $options -corners] {
  foreach partition $partitions {
    set link [expr { $level eq "top" ? "rxclk[string index $partition end]" : "rxclk" }]
    lappend rows [list "$partition coreclk" $corner coreclk $partition {flop} $partition_skew $core_insertion]
    lappend rows [list "$partition $link" $corner $link $partition {flop} $partition_skew $link_insertion]
  }
  if { $level eq "top" } {
    lappend rows [list "block coreclk" $corner coreclk [list top {*}$partitions] {flop sram} $block_skew $core_insertion]
    lappend rows [list "  top SRAMs" $corner coreclk top {sram} "" ""]
    lappend rows [list "  top registers" $corner coreclk top {flop} "" ""]
    foreach partition $partitions {
      lappend rows [list "  $partition" $corner coreclk $partition {flop} "" ""]
    }
    foreach k {0 1 2 3} {
      lappend rows [list "block rxclk$k" $corner rxclk$k [list top {*}$partitions] {flop sram} "" $link_insertion]
    }
    lappend rows [list "block regclk" $corner regclk top {flop sram} "" ""]
  }
}

set lines [list [format "%-16s %-6s %6s %9s %9s %9s %8s %8s %7s  %s" \
  domain corner sinks min_ps mean_ps max_ps skew_ps skew_lim ins_lim result]]
foreach row $rows {
  lassign $row name corner clock owners kinds skew_limit insertion_limit
  set times {}
  foreach owner $owners {
    foreach kind $kinds {
      if { [dict exists $arrivals [list $corner $clock $owner $kind]] } {
        lappend times {*}[dict get $arrivals [list $corner $clock $owner $kind]]
      }
    }
  }
  if { [llength $times] == 0 } {
    if { $skew_limit ne "" || $insertion_limit ne "" } {
      lappend failures "$name at $corner has no sinks"
      lappend lines [format "%-16s %-6s %6d %9s %9s %9s %8s %8s %7s  %s" $name $corner 0 - - - - \
        $skew_limit $insertion_limit FAIL]
    }
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set skew [expr { $high - $low }]
  set result [expr { $skew_limit eq "" && $insertion_limit eq "" ? "" : "pass" }]
  if { $skew_limit ne "" && $skew > $skew_limit } {
    set result FAIL
    lappend failures [format "%s at %s: skew %.1f ps over %s ps" [string trim $name] $corner $skew $skew_limit]
  }
  if { $insertion_limit ne "" && $high > $insertion_limit } {
    set result FAIL
    lappend failures [format "%s at %s: insertion %.1f ps over %s ps" [string trim $name] $corner $high $insertion_limit]
  }
  lappend lines [format "%-16s %-6s %6d %9.1f %9.1f %9.1f %8.1f %8s %7s  %s" \
    $name $corner [llength $times] $low $mean $high $skew $skew_limit $insertion_limit $result]
}
if { $estimate ne "" } {
  lappend lines "" "estimated parasitics from $estimate.odb, not for sign-off"
}

set report [open [file join $out clock_report.txt] w]
puts $report [join $lines "\n"]
puts [join $lines "\n"]
foreach failure $failures {
  puts $report "FAIL $failure"
  puts "FAIL $failure"
}
close $report
if { [llength $failures] } {
  puts "clock report: [llength $failures] failures"
  exit 1
}
puts "clock report: pass"
