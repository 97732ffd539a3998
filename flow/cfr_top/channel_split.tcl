# Nets that reach into more than one channel
#
# A partition owns M1 to M6 and M7 is vertical, so a wire from one channel to
# the next runs down to the south strip and up again. Placement, repair and
# the estimates all take the straight line over the partition, which is two to
# three times too short, and cannot put a buffer on it. Each such net gets a
# buffer in the strip at the foot of every channel that it reaches apart from
# its driver's, and that buffer drives the net's loads in the channel. Every
# net then lies in one channel and the strip, where the straight line is the
# route.

namespace eval channel_split {
  variable strip_top
  variable lefts
  variable rights
}

proc channel_split::outline {block} {
  variable strip_top
  variable lefts
  variable rights
  set strip_top ""
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cfr_channel"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax]]
    if {$strip_top eq "" || [$box yMin] < $strip_top} {
      set strip_top [$box yMin]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set lefts [lmap box $boxes {lindex $box 0}]
  set rights [lmap box $boxes {lindex $box 1}]
}

# "strip", or the number of the channel east of that many partitions. A pin on
# a partition's edge belongs to the channel on that side.
proc channel_split::region {x y} {
  variable strip_top
  variable lefts
  variable rights
  set margin 500
  if {$y < $strip_top + $margin} {
    return strip
  }
  set channel 0
  foreach left $lefts right $rights {
    if {$x >= $right - $margin} {
      incr channel
    } elseif {$x > $left + $margin} {
      # inside a partition: the nearer edge decides
      if {$x - $left > $right - $x} {
        incr channel
      }
      break
    }
  }
  return $channel
}

proc channel_split::foot {channel} {
  variable strip_top
  variable lefts
  variable rights
  set count [llength $rights]
  if {$channel == 0} {
    set x [expr {[lindex $lefts 0] / 2}]
  } elseif {$channel >= $count} {
    set x [expr {[lindex $rights end] + 6000}]
  } else {
    set x [expr {([lindex $rights [expr {$channel - 1}]] + [lindex $lefts $channel]) / 2}]
  }
  return [list $x [expr {$strip_top - 3000}]]
}

proc channel_split::pin_region {iterm} {
  set box [$iterm getBBox]
  return [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers that placement and repair strung along a net
proc channel_split::is_repair_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]]
    && [regexp {^(place|wire|rebuffer|split|max_length|load_slew)[0-9]+$} [$inst getName]]}]
}

proc channel_split::tree {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repair_buffer $inst]} {
      lappend buffers $inst
      lassign [tree [[$inst findITerm Y] getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# Placement buffers a net that spreads over several channels as a chain from
# channel to channel, so that after a split the signal still climbs every
# channel in turn. Such trees are taken apart first, and repair builds a tree
# in each channel after the split.
proc channel_split::flatten {} {
  set block [ord::get_db_block]
  outline $block
  set trees 0
  set removed 0
  set roots {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [is_repair_buffer [$driver getInst]]} continue
    if {[regexp {^(clk|clock_|spine_|sram_clock_)} [[$driver getInst] getName]]} continue
    lassign [tree $net] loads buffers
    if {![llength $buffers]} continue
    set regions [list [pin_region $driver]]
    foreach iterm $loads {
      lappend regions [pin_region $iterm]
    }
    set regions [lsort -unique [lsearch -all -inline -not -exact $regions strip]]
    if {[llength $regions] >= 2} {
      lappend roots [$net getName]
    }
  }

  # Taken apart only once every tree is known, since the inner nets go
  foreach name $roots {
    set net [$block findNet $name]
    lassign [tree $net] loads buffers
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    set inner {}
    foreach buffer $buffers {
      lappend inner [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
    }
    foreach inner_net $inner {
      odb::dbNet_destroy $inner_net
    }
    incr trees
    incr removed [llength $buffers]
  }
  puts "channel_split.tcl: $removed buffers taken out of $trees nets that spread over several channels"
}

proc channel_split::run {master_name} {
  variable strip_top
  set block [ord::get_db_block]
  outline $block
  set master [[ord::get_db] findMaster $master_name]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        dict lappend loads [pin_region $iterm] $iterm
      }
    }
    if {$driver eq ""} continue
    if {[regexp {^(clk|clock_|spine_|sram_clock_)} [[$driver getInst] getName]]} continue
    # A split buffer's own net already lies in its channel and the strip
    if {[string match channel_split_* [[$driver getInst] getName]]} continue
    set home [pin_region $driver]
    set away [lsearch -all -inline -not -exact [dict keys $loads] strip]
    set away [lsearch -all -inline -not -exact $away $home]
    if {![llength $away]} continue
    incr nets
    foreach channel $away {
      while {[$block findInst "channel_split_$::channel_split_count"] ne "NULL"} {
        incr ::channel_split_count
      }
      set name "channel_split_$::channel_split_count"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      foreach iterm [dict get $loads $channel] {
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lassign [foot $channel] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      incr buffers
    }
  }
  puts "channel_split.tcl: $buffers buffers in the strip for $nets nets that reached other channels"
  return $buffers
}

if {![info exists ::channel_split_count]} {
  set ::channel_split_count 0
}
