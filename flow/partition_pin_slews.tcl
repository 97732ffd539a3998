# Clock slew at the partitions' clock pins, as the top's sign-off sees it: the
# top's netlist and SPEF with the partition's timing view, for one corner

set corner $::env(PIN_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
set view [file join $::env(CHANNEL_VIEWS) [dict get {slow cfr_channel_slow.lib typical cfr_channel_typical.lib fast cfr_channel_fast_early.lib} $corner]]

# Inputs
set missing {}
foreach path [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) $view] {
  if { ![file readable $path] } {
    lappend missing $path
  }
}
if { [llength $missing] } {
  error "partition_pin_slews.tcl: missing [join $missing {, }]"
}

# Libraries
set libraries [lsort [glob -nocomplain \
  $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_${process}_nldm_2\[12\]*.lib*]]
if { [llength $libraries] != 15 } {
  error "partition_pin_slews.tcl: expected 15 $process libraries, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
read_liberty $view

# Netlist
read_verilog $::env(TOP_NETLIST)
link_design cfr_top
set unlinked {}
set leaves [sta::leaf_instance_iterator]
while { [$leaves has_next] } {
  set instance [$leaves next]
  if { [$instance liberty_cell] eq "NULL" } {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
$leaves finish
if { [llength $unlinked] } {
  error "partition_pin_slews.tcl: [llength $unlinked] instances without a library cell:\n  [join [lrange $unlinked 0 19] "\n  "]"
}

# Parasitics and constraints
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(TOP_SDC)
set annotation [file join $::env(PIN_OUT) annotation_pins_$corner.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set unannotated {}
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    lappend unannotated $name
  }
}
close $stream

# Partition clock pins
# Each pin must be reached by its own clock alone, through an extracted net
set stream [open [file join $::env(PIN_OUT) pin_slews_$corner.txt] w]
puts $stream "# corner $corner views $::env(CHANNEL_VIEWS)"
foreach partition {u_ch0 u_ch1 u_ch2 u_ch3} {
  set cell [get_cells -quiet $partition]
  if { [llength $cell] != 1 || [get_property $cell ref_name] ne "cfr_channel" } {
    error "partition_pin_slews.tcl: no cfr_channel instance $partition in the top netlist"
  }
  set k [string index $partition end]
  foreach {port clock} [list coreclk coreclk rxclk rxclk$k] {
    set pin [get_pins -quiet $partition/$port]
    if { [llength $pin] != 1 } {
      error "partition_pin_slews.tcl: no pin $partition/$port"
    }
    set clocks [lmap reaching [get_property $pin clocks] { get_name $reaching }]
    if { $clocks ne [list $clock] } {
      error "partition_pin_slews.tcl: $partition/$port is reached by {$clocks}, not $clock"
    }
    set net [get_nets -of_objects $pin]
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if { [llength $drivers] != 1 } {
      error "partition_pin_slews.tcl: $partition/$port has [llength $drivers] drivers"
    }
    if { [get_full_name $drivers] in $unannotated } {
      error "partition_pin_slews.tcl: the net into $partition/$port has no parasitics"
    }
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      error "partition_pin_slews.tcl: no slew at $partition/$port"
    }
    puts $stream [format "%s %s %.1f %s" $partition/$port $clock $slew [get_full_name $drivers]]
  }
}
close $stream
puts "partition pin slews $corner: done"
