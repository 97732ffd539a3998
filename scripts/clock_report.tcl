#!/usr/bin/env tclsh
# Clock insertion delay and skew per domain, flat, at the slow and fast corners,
# the partitions' clock pin slew against their budget and the inner pins' slew

set root [file dirname [file dirname [file normalize [info script]]]]
set options [dict create -level top -corners {slow fast} -out [file join $root build flat_clocks] \
  -estimate "" -threads 4 -partition_skew 80 -block_skew 100 -link_insertion 350 -core_insertion 595 \
  -register_slew 60 -channel_work [file join $root build chflow] -top_work [file join $root build topflow] \
  -views "" -channel_sdc [file join $root flow constraints cfr_channel.sdc]]
set usage "usage: clock_report.tcl \[-level top|channel\] \[-corners C\] \[-out DIR\] \[-estimate STAGE\] \[-threads N\]
       \[-partition_skew PS\] \[-block_skew PS\] \[-link_insertion PS\] \[-core_insertion PS\]
       \[-register_slew PS\] \[-channel_work DIR\] \[-top_work DIR\] \[-views DIR\] \[-channel_sdc FILE\]"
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
set out [file join [pwd] $out]
file mkdir $out
set channel_work [file join [pwd] [dict get $options -channel_work]]
set top_work [file join [pwd] [dict get $options -top_work]]
set views [expr { [dict get $options -views] eq "" ? [file join $top_work channel_views] : [dict get $options -views] }]
set views [file join [pwd] $views]
set channel_sdc [file join [pwd] [dict get $options -channel_sdc]]

set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set ::env(PLATFORM_DIR) [file join $flow_home platforms asap7]
set ::env(FLAT_LEVEL) $level
set ::env(SDC_MODE) func
set ::env(FLAT_IDEAL_CLOCKS) 0
set ::env(CHANNEL_SDC) $channel_sdc
set ::env(TOP_SDC) [file join $root flow constraints cfr_top.sdc]
set results [dict create \
  channel [file join $channel_work results asap7 cfr_channel base] \
  top [file join $top_work results asap7 cfr_top base]]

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
  set estimates [file join $out views]
  file mkdir $estimates
  foreach name $levels {
    set odb [file join [dict get $results $name] $estimate.odb]
    if { ![file readable $odb] } {
      puts "clock_report.tcl: missing $odb"
      exit 1
    }
    set ::env(VIEW_ODB) $odb
    set ::env(VIEW_SPEF) [file join $estimates $name.spef]
    set ::env(VIEW_NETLIST) [file join $estimates $name.v]
    if { [catch { exec openroad -no_init -no_splash -threads $threads -exit \
        [file join $root flow flat_views.tcl] > [file join $estimates $name.log] 2>@1 }] } {
      puts "clock_report.tcl: views of $odb failed, see [file join $estimates $name.log]"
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

# Inner pins, flat at TT
set slew_corner typical
set inner [dict create]
set inner_counts [dict create]
set ::env(FLAT_CORNER) $slew_corner
set ::env(FLAT_OUT) $out
set log [file join $out clock_slews_$slew_corner.log]
file delete [file join $out clock_slews_$slew_corner.txt]
if { [catch { exec sta -no_init -no_splash -threads $threads -exit \
    [file join $root flow clock_slews.tcl] > $log 2>@1 }] } {
  lappend failures "$slew_corner inner pin session failed, see $log"
} else {
  set stream [open [file join $out clock_slews_$slew_corner.txt]]
  while { [gets $stream line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    if { [regexp {^clock (\S+) (\d+)$} $line -> clock count] } {
      dict set inner_counts $clock $count
      continue
    }
    if { ![regexp {^(\S+) (-?[\d.]+) (\S+) (\S+)$} $line -> clock slew pin cell] } {
      lappend failures "unparsed line in clock_slews_$slew_corner.txt: $line"
      continue
    }
    dict lappend inner $clock [list $slew $pin $cell]
  }
  close $stream
}

# Partition clock pins against their budget, SS
# The budgets are read from the partition's SDC, so that they are stated once.
# The slew is taken with the partition's timing view, as the top's sign-off
# takes it, because a flat netlist has no cell pin there.
set budget_corner slow
set budgets [dict create]
set pin_slews {}
if { $level eq "top" } {
  if { [catch { open $channel_sdc } stream] } {
    lappend failures "cannot read $channel_sdc"
  } else {
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\s*set (coreclk|rxclk)_pin_transition (\S+)\s*$} $line -> port value] } {
        if { ![string is double -strict $value] || [dict exists $budgets $port] } {
          lappend failures "unusable ${port}_pin_transition in $channel_sdc: $line"
          continue
        }
        dict set budgets $port $value
      }
    }
    close $stream
  }
  foreach port {coreclk rxclk} {
    if { ![dict exists $budgets $port] } {
      lappend failures "no set ${port}_pin_transition in $channel_sdc"
    }
  }

  set ::env(PIN_CORNER) $budget_corner
  set ::env(PIN_OUT) $out
  set ::env(CHANNEL_VIEWS) $views
  set log [file join $out pin_slews_$budget_corner.log]
  file delete [file join $out pin_slews_$budget_corner.txt]
  if { [catch { exec sta -no_init -no_splash -threads $threads -exit \
      [file join $root flow partition_pin_slews.tcl] > $log 2>@1 }] } {
    lappend failures "$budget_corner partition pin session failed, see $log"
  } else {
    set stream [open [file join $out pin_slews_$budget_corner.txt]]
    while { [gets $stream line] >= 0 } {
      if { [string match "#*" $line] } {
        continue
      }
      if { ![regexp {^(u_ch\d/(coreclk|rxclk)) \S+ (-?[\d.]+) \S+$} $line -> pin port slew] } {
        lappend failures "unparsed line in pin_slews_$budget_corner.txt: $line"
        continue
      }
      lappend pin_slews [list $pin $port $slew]
    }
    close $stream
    if { [llength $pin_slews] != 8 } {
      lappend failures "pin_slews_$budget_corner.txt has [llength $pin_slews] of 8 partition clock pins"
    }
  }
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

if { $level eq "top" } {
  lappend lines "" [format "%-16s %-7s %8s %9s  %s" "partition pin" corner slew_ps budget_ps result]
  foreach row $pin_slews {
    lassign $row pin port slew
    if { ![dict exists $budgets $port] } {
      lappend lines [format "%-16s %-7s %8.1f %9s  %s" $pin $budget_corner $slew - FAIL]
      continue
    }
    set budget [dict get $budgets $port]
    set result pass
    if { $slew > $budget } {
      set result FAIL
      lappend failures [format "%s at %s: slew %.1f ps over its %s ps budget" $pin $budget_corner $slew $budget]
    }
    lappend lines [format "%-16s %-7s %8.1f %9s  %s" $pin $budget_corner $slew $budget $result]
  }
  lappend lines "views: $views" "budgets: $channel_sdc"
}

# Inner pins are reported only, against no limit. The register clock pin
# limit stands beside them for comparison.
set trees [expr { $level eq "top" ? {coreclk rxclk0 rxclk1 rxclk2 rxclk3 regclk} : {coreclk rxclk} }]
lappend lines "" [format "%-16s %-7s %6s %9s %8s  %s" "inner pins" corner pins worst_ps reg_lim "worst pin"]
foreach clock $trees {
  set pins [expr { [dict exists $inner $clock] ? [dict get $inner $clock] : {} }]
  if { ![dict exists $inner_counts $clock] || [dict get $inner_counts $clock] != [llength $pins] } {
    lappend failures "inner pins of $clock at $slew_corner do not match the session's count"
    lappend lines [format "%-16s %-7s %6d %9s %8s  %s" $clock $slew_corner [llength $pins] - \
      [dict get $options -register_slew] FAIL]
    continue
  }
  if { [llength $pins] == 0 } {
    lappend lines [format "%-16s %-7s %6d %9s %8s  %s" $clock $slew_corner 0 - \
      [dict get $options -register_slew] "none on this level"]
    continue
  }
  set pins [lsort -real -decreasing -index 0 $pins]
  lassign [lindex $pins 0] worst pin cell
  lappend lines [format "%-16s %-7s %6d %9.1f %8s  %s (%s)" $clock $slew_corner [llength $pins] \
    $worst [dict get $options -register_slew] $pin $cell]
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
