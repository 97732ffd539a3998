# After the clock tree: SRAM clocks on the register tree, then timing repair

# Wide leaves
# A few leaves of the register tree came out over 100 um wide along the strip,
# and their far registers saw 80 ps of clock slew at TT against 60 ps. Such a
# leaf gets a second buffer of the same kind for its eastern or northern half.
# The new buffers are named after their leaf with _part and a count.
set block [ord::get_db_block]
set leaf_limit [expr {round($::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set leaves {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clkbuf_leaf_.*_regs$|__f_spine} [[$iterm getInst] getName]]} {
      lappend leaves [list $net [$iterm getInst]]
    }
  }
}
set leaf_splits 0
# A half that is still too wide is split again, until every part fits: after a
# single split one leaf along the strip stayed 89 um wide and its far registers
# saw 84.1 ps of clock slew at TT in sign-off (top-route-3).
while {[llength $leaves]} {
  set leaves [lassign $leaves entry]
  lassign $entry net leaf
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $leaf_limit} continue
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set name "[$leaf getName]_part$leaf_splits"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set half_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $half_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $half_net
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr leaf_splits
  lappend leaves [list $net $leaf] [list $half_net $buffer]
}
puts "cts_post.tcl: $leaf_splits splits of leaves wider than $::env(CLOCK_LEAF_SPAN) um"

# Leaf buffers at the centre of their registers; detailed placement after the
# repair legalizes them
source [file join [file dirname [info script]] clock_leaves.tcl]
clock_leaves::centre

# Each SRAM's clock pin joins the leaf net of the nearest flop on its clock that
# no clock gate drives.
source [file join [file dirname [info script]] .. scan_stitch.tcl]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach entry $::sram_clocks {
  lassign $entry sram_name root_name
  set sram [$block findInst $sram_name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[scan_stitch::clock_root $inst] ne $root_name} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no register leaf for $sram_name"
  }

  # The SRAM's clock pin has a buffer of its own beside the leaf buffer, since
  # on the leaf net it pushed the leaf's slew over 60 ps at TT.
  set leaf ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set name "sram_clock_[string map {[ _ ] _ . _ \\ {}} $sram_name]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set sram_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {$px - [[$leaf getMaster] getWidth] / 2}] $py
  $buffer setPlacementStatus PLACED
  puts "cts_post.tcl: $sram_name on $name beside [$leaf getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# Clock balance
#
# Every coreclk register of the block must lie within 100 ps. The partitions'
# flops arrive CHANNEL_CLOCK_LATENCY after their clock pin, and the top's own
# leaves and the spines arrive wherever the tree builder left them. Each group
# that arrives early gets a chain of delay buffers ahead of its leaf buffer or
# partition pin, until all groups are within CLOCK_BALANCE_TOLERANCE of the
# latest one.
set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set ::partition_driver [[ord::get_db] findMaster $::env(PARTITION_CLOCK_DRIVER)]
set ::delay_count 0

proc clock_groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  set sums [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "cfr_channel"} {
      set pin [$inst findITerm coreclk]
      set arrival [get_property [get_pins [$inst getName]/coreclk] arrival_max_rise]
      dict set groups [$inst getName] [list $pin [expr {$arrival + $::env(CHANNEL_CLOCK_LATENCY)}]]
      continue
    }
    if {[string match SDFH* $master]} {
      set sink [$inst findITerm CLK]
    } elseif {[string match fakeram* $master]} {
      set sink [$inst findITerm clk]
    } else {
      continue
    }
    if {[scan_stitch::clock_root_of_pin $sink] ne "coreclk"} continue
    set driver ""
    foreach iterm [[$sink getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set arrival [get_property [get_pins [$inst getName]/[[$sink getMTerm] getName]] arrival_max_rise]
    dict lappend sums [$driver getName] $arrival
  }
  dict for {name arrivals} $sums {
    set driver [$block findInst $name]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    dict set groups $name [list $input [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  return $groups
}

proc insert_clock_delay {iterm count} {
  set block [ord::get_db_block]
  set delay_master $::delay_master
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$delay_master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $iterm disconnect
  for {set step 0} {$step < $count} {incr step} {
    set name "clock_delay_$::delay_count"
    incr ::delay_count
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }

  # A partition's clock pin carries its whole root net, so the last buffer of
  # its chain is a strong one. A BUFx2 there gave 86 ps of slew at the pin at
  # SS (top-route-6 on the corrected views), where the budget is now 30 ps.
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $buffer swapMaster $::partition_driver
  }
  $iterm connect $net
}

set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
for {set pass 1} {$pass <= 8} {incr pass} {
  set groups [clock_groups]
  set latest 0
  set earliest ""
  dict for {name group} $groups {
    set arrival [lindex $group 1]
    set latest [expr {max($latest, $arrival)}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  puts [format "cts_post.tcl: balance pass %d, %d groups from %.1f to %.1f ps" $pass [dict size $groups] $earliest $latest]
  set inserted 0
  dict for {name group} $groups {
    lassign $group pin arrival
    set count [expr {int(($latest - $arrival) / $::env(CLOCK_DELAY_STEP))}]
    if {$latest - $arrival > $tolerance && $count > 0} {
      insert_clock_delay $pin $count
      incr inserted $count
    }
  }
  if {$inserted == 0} break
  estimate_parasitics -placement
}
dict for {name group} [clock_groups] {
  puts [format "cts_post.tcl: %-36s %.1f ps" $name [lindex $group 1]]
}
puts "cts_post.tcl: $::delay_count clock delay buffers"

# Nets between channels get their buffers in the strip, and the longer nets
# that this shows are buffered, before timing repair
source [file join [file dirname [info script]] channel_split.tcl]
channel_split::flatten
channel_split::run $::env(CHANNEL_SPLIT_BUFFER)
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
