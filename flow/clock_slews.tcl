# Clock slew at the inner pins of the clock trees, flat, for one corner

if { [info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) } {
  error "clock_slews.tcl: ideal clocks have no tree to measure"
}
source [file join [file dirname [info script]] flat_design.tcl]

# Inner pins
# An inner pin is a clock input of a cell whose output carries the clock on: a
# buffer, inverter, clock gate or one of the tree's dummy loads. The register
# and SRAM clock pins end the tree and are left to sign-off. At the top, the
# partitions' own trees are left out.
set stream [open [file join $::env(FLAT_OUT) clock_slews_$corner.txt] w]
puts $stream "# level $level corner $corner"
set count 0
set counts [dict create]
foreach clock [all_clocks] {
  dict set counts [get_name $clock] 0
}
set leaves [sta::leaf_instance_iterator]
while { [$leaves has_next] } {
  set instance [$leaves next]
  set full [get_full_name $instance]
  if { $level eq "top" && [regexp {^u_ch\d+/} $full] } {
    continue
  }
  set loads {}
  set passes 0
  set pins [$instance pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 } {
      continue
    }
    if { [$pin is_driver] } {
      set passes 1
    } elseif { [$pin is_load] && ![get_property $pin is_register_clock] } {
      lappend loads $pin $clocks
    }
  }
  $pins finish
  if { !$passes } {
    continue
  }
  set cell [get_property $instance ref_name]
  foreach {pin clocks} $loads {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      error "clock_slews.tcl: no slew at [get_full_name $pin]"
    }
    foreach clock $clocks {
      puts $stream [format "%s %.1f %s %s" [get_name $clock] $slew [get_full_name $pin] $cell]
      dict incr counts [get_name $clock]
      incr count
    }
  }
}
$leaves finish

# Pins per clock, zero where the port drives the next level directly
dict for {clock pins} $counts {
  puts $stream "clock $clock $pins"
}
close $stream
if { $count == 0 } {
  error "clock_slews.tcl: no inner clock pin"
}
puts "clock slews $level $corner: $count inner pins"
