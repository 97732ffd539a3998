#!/usr/bin/env tclsh
# Partition boundary slack: the top on the partition's timing views against flat timing

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# Boundary groups and the mode that times them. Scan data is false-pathed in
# func, so the scan group is timed in shift.
set groups {
  rx {func {rx_*}}
  tx {func {tx_*}}
  pm {func {pm_*}}
  align {func {align_*}}
  cfg {func {cfg_*}}
  stat {func {stat_*}}
  scan {shift {scan_*}}
}

# Partition models as sign-off reads them: late at SS, early at FF
set view_files {slow cfr_channel_slow.lib fast cfr_channel_fast_early.lib}

proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}

if { [info exists ::env(BOUNDARY_SIDE)] } {
  # Session: one side, mode and corner
  set side $::env(BOUNDARY_SIDE)
  set out $::env(BOUNDARY_OUT)
  set check [dict get {slow max fast min} $::env(FLAT_CORNER)]

  if { $side eq "flat" } {
    source [file join $root flow flat_design.tcl]
  } else {
    set corner $::env(FLAT_CORNER)
    set mode $::env(SDC_MODE)
    set process [dict get {slow SS fast FF} $corner]
    set platform $::env(PLATFORM_DIR)
    set libraries [lsort [glob -nocomplain \
      $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_${process}_nldm_2\[12\]*.lib*]]
    if { [llength $libraries] != 15 } {
      error "boundary_timing.tcl: expected 15 $process libraries, found [llength $libraries]"
    }
    foreach library $libraries {
      read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
    read_liberty [file join $::env(BOUNDARY_VIEWS) [dict get $::view_files $corner]]
    read_db $::env(TOP_ODB)
    read_spef $::env(TOP_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)

    # Scan enable in shift, as flat_design.tcl holds it, so that both sides
    # time the top's clock gates alike
    if { $mode eq "shift" } {
      unset_case_analysis [get_ports scan_en]
      set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
      if { [llength $scan_flops] == 0 } {
        error "boundary_timing.tcl: no SDFH* scan flops to hold in shift"
      }
      set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
    }
  }
  set partitions {u_ch0 u_ch1 u_ch2 u_ch3}

  set stream [open [file join $out ${side}_${mode}_$corner.txt] w]
  puts $stream "# side $side mode $mode corner $corner check $check"

  # Worst path through each group
  dict for {group entry} $groups {
    lassign $entry group_mode patterns
    if { $group_mode ne $mode } {
      continue
    }
    set pins [get_pins -quiet [lmap pattern $patterns { string cat "u_ch*/" $pattern }]]
    if { [llength $pins] == 0 } {
      error "boundary_timing.tcl: no pins for group $group"
    }
    set worst {}
    foreach end [find_timing_paths -path_delay $check -through $pins -group_path_count 1] {
      if { [$end is_unconstrained] } {
        continue
      }
      if { $worst eq "" || [$end slack] < [$worst slack] } {
        set worst $end
      }
    }
    if { $worst eq "" } {
      puts $stream "group $group [llength $pins] none - -"
      continue
    }
    puts $stream [format "group %s %d %s %s %s" $group [llength $pins] [ps [$worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
  }

  # Partition clock pins
  # Arrival and slew at each partition clock pin. A hierarchical pin has no
  # timing of its own, so flat timing takes them at the top cell or port that
  # drives it, and adds the arrival at the partition's flops after that point.
  sta::worst_slack_cmd max
  set flop_arrivals [dict create]
  if { $side eq "flat" } {
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      if { ![regexp {^(u_ch\d)/} $name -> partition] } {
        continue
      }
      if { [string match ICG* [get_property [$pin instance] ref_name]] } {
        continue
      }
      set clocks [get_property $pin clocks]
      if { [llength $clocks] != 1 } {
        error "boundary_timing.tcl: $name is reached by [llength $clocks] clocks"
      }
      set clock_pin [expr { [get_name [lindex $clocks 0]] eq "coreclk" ? "coreclk" : "rxclk" }]
      dict lappend flop_arrivals $partition/$clock_pin [get_property $pin arrival_max_rise]
    }
  }
  foreach partition $partitions {
    foreach clock_pin {coreclk rxclk} {
      set pin [get_pins $partition/$clock_pin]
      if { $side eq "flat" } {
        set net [get_nets -of_objects $pin]
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
          [get_ports -quiet -of_objects $net -filter "direction == input"]]
        if { [llength $drivers] != 1 } {
          error "boundary_timing.tcl: $partition/$clock_pin has [llength $drivers] drivers"
        }
        set pin [sta::find_pin [get_full_name $drivers]]
      }
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      if { $side eq "flat" } {
        if { ![dict exists $flop_arrivals $partition/$clock_pin] } {
          error "boundary_timing.tcl: no flops behind $partition/$clock_pin"
        }
        set latencies [lmap time [dict get $flop_arrivals $partition/$clock_pin] { expr { $time - $arrival } }]
        set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
        puts $stream [format "clock %s/%s %.1f %.1f %.1f %.1f %.1f %d" $partition $clock_pin $arrival $slew \
          [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
      } else {
        puts $stream [format "clock %s/%s %.1f %.1f - - - 0" $partition $clock_pin $arrival $slew]
      }
    }
  }
  puts $stream "end"
  close $stream
  exit 0
}

# Options
set options [dict create \
  -views [file join $root build topflow channel_views] \
  -out [file join $root build boundary] \
  -top_results [file join $root build topflow results asap7 cfr_top base] \
  -channel_results [file join $root build chflow results asap7 cfr_channel base] \
  -threads 1 -tolerance 10 -flat_from ""]
set usage "usage: boundary_timing.tcl \[-views DIR\] \[-out DIR\] \[-top_results DIR\] \[-channel_results DIR\]
       \[-threads N\] \[-tolerance PS\] \[-flat_from DIR\]"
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
set views [file normalize [dict get $options -views]]
set out [file normalize [dict get $options -out]]
set threads [dict get $options -threads]
set tolerance [dict get $options -tolerance]
set flat_from [dict get $options -flat_from]
set top_results [file normalize [dict get $options -top_results]]
set channel_results [file normalize [dict get $options -channel_results]]
file mkdir $out

# Inputs
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set ::env(PLATFORM_DIR) [file join $flow_home platforms asap7]
set ::env(BOUNDARY_VIEWS) $views
set ::env(BOUNDARY_OUT) $out
set ::env(FLAT_LEVEL) top
set ::env(FLAT_OUT) $out
set ::env(FLAT_IDEAL_CLOCKS) 0
set ::env(TOP_ODB) [file join $top_results 6_final.odb]
set ::env(TOP_NETLIST) [file join $top_results 6_final.v]
set ::env(TOP_SPEF) [file join $top_results 6_final.spef]
set ::env(TOP_SDC) [file join $root flow constraints cfr_top.sdc]
set ::env(CHANNEL_NETLIST) [file join $channel_results 6_final.v]
set ::env(CHANNEL_SPEF) [file join $channel_results 6_final.spef]
set ::env(CHANNEL_SDC) [file join $root flow constraints cfr_channel.sdc]
set missing {}
foreach path [list $::env(TOP_ODB) $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) \
    $::env(CHANNEL_NETLIST) $::env(CHANNEL_SPEF) $::env(CHANNEL_SDC) \
    [file join $views [dict get $view_files slow]] [file join $views [dict get $view_files fast]]] {
  if { ![file readable $path] } {
    lappend missing $path
  }
}
if { [llength $missing] } {
  puts stderr "boundary_timing.tcl: missing [join $missing {, }]"
  exit 1
}

# View latency
# The clock pins' max_clock_tree_path figures in each view, rising edge
set view_latency [dict create]
foreach corner {slow fast} {
  set stream [open [file join $views [dict get $view_files $corner]]]
  set text [read $stream]
  close $stream
  foreach clock_pin {coreclk rxclk} {
    set start [string first "pin(\"$clock_pin\")" $text]
    set block [string range $text $start [string first "pin(" $text [expr { $start + 4 }]]]
    if { $start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
        $block -> latency] } {
      puts stderr "boundary_timing.tcl: no max_clock_tree_path on $clock_pin in [dict get $view_files $corner]"
      exit 1
    }
    dict set view_latency $corner $clock_pin $latency
  }
}

# Sessions
# Setup at the slow corner and hold at the fast one, each side in a session
# of its own: views in openroad on the top's database, flat in sta on both
# netlists. The views don't enter flat timing, so -flat_from takes its
# results from an earlier run on the same databases.
set failures {}
set results [dict create]
set clocks [dict create]
foreach side {views flat} {
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set name ${side}_${mode}_$corner
      set ::env(BOUNDARY_SIDE) $side
      set ::env(SDC_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set result [file join $out $name.txt]
      if { $side eq "flat" && $flat_from ne "" } {
        set result [file join [file normalize $flat_from] $name.txt]
        if { ![file readable $result] } {
          lappend failures "missing $result"
          continue
        }
      } else {
        set log [file join $out $name.log]
        file delete $result
        set tool [expr { $side eq "flat" ? "sta" : "openroad" }]
        puts "boundary_timing.tcl: $name"
        if { [catch { exec $tool -no_init -no_splash -threads $threads -exit $script > $log 2>@1 }] } {
          lappend failures "$name session failed, see $log"
          continue
        }
      }
      set stream [open $result]
      set complete 0
      while { [gets $stream line] >= 0 } {
        if { [string match "#*" $line] } {
          continue
        }
        if { $line eq "end" } {
          set complete 1
        } elseif { [regexp {^group (\w+) (\d+) (-?[\d.]+|none) (\S+) (\S+)$} $line -> group pins slack start end] } {
          dict set results $group $corner $side [list $pins $slack $start $end]
        } elseif { [regexp {^clock (\S+) (-?[\d.]+) ([\d.]+) (\S+) (\S+) (\S+) (\d+)$} $line -> pin arrival slew low mean high count] } {
          dict set clocks $corner $pin $side [list $arrival $slew $low $mean $high $count]
        } else {
          lappend failures "unparsed line in $name.txt: $line"
        }
      }
      close $stream
      if { !$complete } {
        lappend failures "$name.txt has no end line"
      }
    }
  }
}

# Boundary table
set lines [list [format "%-6s %-6s %5s  %9s %9s %7s  %9s %9s %7s  %s" group mode pins \
  views_ss flat_ss diff views_ff flat_ff diff result]]
set worst_paths {}
dict for {group entry} $groups {
  set mode [lindex $entry 0]
  set row [list $group $mode]
  set result ok
  set pins ""
  foreach corner {slow fast} {
    set slacks {}
    foreach side {views flat} {
      if { ![dict exists $results $group $corner $side] } {
        lappend failures "no $side $corner figure for group $group"
        lappend slacks ""
        continue
      }
      lassign [dict get $results $group $corner $side] count slack start end
      if { $pins eq "" } {
        set pins $count
      } elseif { $pins != $count } {
        lappend failures "group $group has $pins pins on one side and $count on another"
      }
      if { $slack eq "none" } {
        lappend failures "no constrained path through group $group, $side at $corner"
        set slack ""
      }
      lappend slacks $slack
      lappend worst_paths [format "%-6s %-5s %-4s %9s  %s -> %s" $group $side $corner $slack $start $end]
    }
    lassign $slacks view_slack flat_slack
    if { $view_slack ne "" && $flat_slack ne "" } {
      set difference [format "%.1f" [expr { $view_slack - $flat_slack }]]
      if { abs($difference) > $tolerance } {
        set result "over $tolerance ps"
        lappend failures "group $group at $corner: views $view_slack ps, flat $flat_slack ps"
      }
    } else {
      set difference "-"
      set result FAIL
    }
    lappend row {*}[lmap value [list $view_slack $flat_slack $difference] { expr { $value eq "" ? "-" : $value } }]
  }
  lappend lines [format "%-6s %-6s %5s  %9s %9s %7s  %9s %9s %7s  %s" {*}[linsert $row 2 $pins] $result]
}
lappend lines "" "Slack in ps, setup at SS, hold at FF; diff is views minus flat." "" "Worst paths" {*}$worst_paths

# Clock table
lappend lines "" [format "%-14s %-6s %10s %10s %10s %10s %10s %10s %10s" \
  pin corner views_arr views_slew flat_arr flat_slew view_lat flat_min flat_mean]
foreach corner {slow fast} {
  if { ![dict exists $clocks $corner] } {
    lappend failures "no clock figures at $corner"
    continue
  }
  dict for {pin sides} [dict get $clocks $corner] {
    if { ![dict exists $sides views] || ![dict exists $sides flat] } {
      lappend failures "clock pin $pin at $corner missing on one side"
      continue
    }
    lassign [dict get $sides views] view_arrival view_slew
    lassign [dict get $sides flat] flat_arrival flat_slew low mean high count
    regsub {^.*/} $pin {} clock_pin
    lappend lines [format "%-14s %-6s %10s %10s %10s %10s %10s %10s %10s" $pin $corner $view_arrival $view_slew \
      $flat_arrival $flat_slew [dict get $view_latency $corner $clock_pin] $low $mean]
  }
}
lappend lines "Clock figures in ps, rising edge, late: arrival and slew at the pin, the view's max_clock_tree_path, and flat arrival at the partition's flops after the pin."

foreach failure $failures {
  lappend lines "FAIL $failure"
}
set stream [open [file join $out boundary_timing.txt] w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
exit [expr { [llength $failures] ? 1 : 0 }]
