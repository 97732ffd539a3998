# After global placement: the top's own scan chains, then supplies
#
# Chains 0 to 7 run through the partitions and are joined in the RTL. Chain 8
# takes the top's core-clock flops and chain 9 its register-clock flops.
source [file join [file dirname [info script]] .. scan_stitch.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cfr_channel"} continue
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  if {$scan_stitch::strip_top eq "" || $bottom < $scan_stitch::strip_top} {
    set scan_stitch::strip_top $bottom
  }
  lappend scan_stitch::dividers [ord::dbu_to_microns [$box xMax]]
}
scan_stitch::run {
  {scan_in[8] scan_out[8] coreclk 1 0}
  {scan_in[9] scan_out[9] regclk 1 0}
}
global_connect

# Scan enable tree
#
# scan_en reaches about 1,200 flops along the 440 um south strip and up the
# channels. Repair on the unbuffered net strung 20 buffers in a chain, about
# 3.1 ns at SS, which left the partitions' clock gates 1.5 ns short of their
# clock-gating setup in shift (flat timing of top-eco-1). The net gets a
# two-level tree here instead: local buffers for clusters of at most
# SCAN_ENABLE_FANOUT loads, and one buffer for each 160 um of the south
# strip and each 80 um of a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm scan_en] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads $iterm
  }
}
if {[llength $root_loads] == 1} {
  set port_buffer [[lindex $root_loads 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_net [$iterm getNet]
    }
  }
}

# Buffers that timing-driven placement strung on the net go first
set removed 0
while {1} {
  set chained ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set chained [$iterm getInst]
      break
    }
  }
  if {$chained eq ""} break
  set chained_net [[$chained findITerm Y] getNet]
  foreach iterm [$chained_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $chained
  odb::dbNet_destroy $chained_net
  incr removed
}

proc scan_enable_buffer {master_name input_net loads x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name "scan_enable_$::scan_enable_count"
  incr ::scan_enable_count
  set buffer [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set ::scan_enable_count 0
set bin [expr {40 * $dbu}]
set bins [dict create]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [centre_of [list $iterm]] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $iterm]
}

# Local buffers
set locals {}
dict for {key members} $bins {
  set members [lsort -integer -index 0 $members]
  set fanout $::env(SCAN_ENABLE_FANOUT)
  for {set first 0} {$first < [llength $members]} {incr first $fanout} {
    set loads [lmap member [lrange $members $first [expr {$first + $fanout - 1}]] {lindex $member 1}]
    lassign [centre_of $loads] x y
    lappend locals [list $x $y $loads]
  }
}

# Regional buffers, each fed from the port buffer. A channel's buffers share
# none with the next channel, since the partitions stand between them.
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
set regions [dict create]
foreach local $locals {
  lassign $local x y loads
  set input [scan_enable_buffer BUFx4f_ASAP7_75t_L $root_net $loads $x $y]
  if {$y < $strip_top} {
    set region "strip [expr {$x / (4 * $bin)}]"
  } else {
    set channel 0
    foreach right $partition_right {
      if {$x > $right} {
        incr channel
      }
    }
    set region "channel $channel [expr {$y / (2 * $bin)}]"
  }
  dict lappend regions $region $input
}
dict for {key inputs} $regions {
  lassign [centre_of $inputs] x y
  scan_enable_buffer BUFx12f_ASAP7_75t_L $root_net $inputs $x $y
}
puts "post_gpl.tcl: $removed buffers taken off scan_en, and a tree of [llength $locals] local and [dict size $regions] regional buffers put on"
global_connect
