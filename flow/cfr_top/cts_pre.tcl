# Before the clock tree
#
# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5

# The tree builder would put the pulse SRAMs on the partitions' macro tree,
# which starts early by the partitions' insertion delay. The SRAMs talk to the
# top's own registers and to the partitions' flops, which the tree places at
# the same time, so they leave the tree here and join the register tree after
# it is built (cts_post.tcl).
source [file join [file dirname [info script]] .. scan_stitch.tcl]
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set root [scan_stitch::clock_root_of_pin $iterm]
  if {$root eq ""} {
    error "cts_pre.tcl: no clock port found for [$inst getName]"
  }
  lappend ::sram_clocks [list [$inst getName] $root]
  $iterm disconnect
}
puts "cts_pre.tcl: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# Channel spines
#
# The partitions own M1 to M6, so a clock wire from one channel to the next
# runs down to the south strip and back up. The tree builder does not know
# this and fed the registers beside the upper SRAMs through 360 um detours
# (top-eco-1). Each cluster of coreclk registers in a channel gets its own
# chain of buffers up the channel from the south strip. The tree builder
# then sees the chain's first buffer as a sink in the strip, and builds the
# cluster's own tree below the last one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_top ""
set partition_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cfr_channel"} continue
  set bottom [[$inst getBBox] yMin]
  if {$strip_top eq "" || $bottom < $strip_top} {
    set strip_top $bottom
  }
  lappend partition_right [[$inst getBBox] xMax]
}
set middle [expr {([[$block getDieArea] yMax]) / 2}]
set spine_master [[ord::get_db] findMaster $::env(SPINE_BUFFER)]
set spine_step [expr {round($::env(SPINE_STEP) * $dbu)}]
set clock_net [[$block findBTerm coreclk] getNet]
set clusters [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $strip_top} continue
  set half [expr {$y < $middle ? "lower" : "upper"}]
  set channel 0
  foreach right $partition_right {
    if {$x > $right} {
      incr channel
    }
  }
  dict lappend clusters "${channel}_$half" [list $iterm $x $y]
}

set spine_count 0
dict for {key members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set steps [expr {int(ceil(double($centre_y - $strip_top / 2) / $spine_step)) + 1}]
  set input_net $clock_net
  for {set step 0} {$step < $steps} {incr step} {
    set name "spine_${key}_$step"
    set buffer [odb::dbInst_create $block $spine_master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set y [expr {$strip_top / 2 + ($centre_y - $strip_top / 2) * $step / max(1, $steps - 1)}]
    $buffer setLocation [expr {$centre_x - [$spine_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set input_net $output_net
    incr spine_count
  }
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "cts_pre.tcl: spine $key, $steps buffers up to ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) for [llength $members] registers"
}
global_connect
puts "cts_pre.tcl: $spine_count spine buffers"
