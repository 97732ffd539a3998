# Scan chains stitched by location, after global placement
#
# The caller sets ::scan_chains, one entry a chain:
#   {scan_in_port scan_out_port clock_port strips strip}
# Each chain takes the scan flops whose clock starts at clock_port and that lie
# in the given strip of the core, the core cut into that many strips of equal
# flop count from west to east. Inside its strip a chain climbs the western
# half and comes down the eastern half, in bands of the given height with the
# direction alternating from band to band, so that each link is short.
#
# A synchronizer's first stage (sync_first, or first in a reset synchronizer)
# is always followed by its own second stage, so no chain ends on a first
# stage and a first stage drives nothing but its second stage. Flops are SDFH,
# whose only output is QN, so each flop inverts the chain.

namespace eval scan_stitch {
  variable band 5.4
  # Set by a level with hardened blocks in it: the top of the strip below
  # them and the right edges of the blocks, in microns
  variable strip_top ""
  variable dividers {}
}

# Name of the port at the root of an instance's clock net, traced back through
# buffers, inverters and clock gates
proc scan_stitch::clock_root {inst} {
  return [clock_root_of_pin [$inst findITerm CLK]]
}

proc scan_stitch::clock_root_of_pin {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach name {CLK A} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_stitch::location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The register name without the cell-type suffix that synthesis appends
proc scan_stitch::register_name {name} {
  regsub {\\?\$.*$} $name {} name
  return $name
}

# The register name of a synchronizer's first stage's second stage, or ""
proc scan_stitch::second_stage_name {name} {
  set name [register_name $name]
  if {[regsub {sync_first} $name {sync_second} second]} {
    return $second
  }
  if {[regsub {(^|[._/])(u_[a-z0-9_]*reset_sync[._/])first$} $name {\1\2second} second]} {
    return $second
  }
  return ""
}

# Orders units along the strip below the hardened blocks, and up each channel
# between them as the strip passes it. A chain link never runs from one channel
# to the next, since no wire crosses a block.
proc scan_stitch::by_channel {units} {
  variable strip_top
  variable dividers
  set items {}
  set channels [dict create]
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    if {$y < $strip_top} {
      lappend items [list $x [list $unit]]
      continue
    }
    set channel 0
    foreach right $dividers {
      if {$x > $right} {
        incr channel
      }
    }
    dict lappend channels $channel [list $x $y $unit]
  }
  dict for {channel members} $channels {
    set x 0
    foreach member $members {
      set x [expr {$x + [lindex $member 0]}]
    }
    set climbing {}
    foreach member [lsort -real -index 1 $members] {
      lappend climbing [lindex $member 2]
    }
    lappend items [list [expr {$x / [llength $members]}] $climbing]
  }
  # Out along every other item and back along the rest, so that both chain
  # ends lie at the west edge with the scan ports
  set items [lsort -real -index 0 $items]
  set outward {}
  set back {}
  foreach {first second} $items {
    lappend outward $first
    if {$second ne ""} {
      set back [linsert $back 0 $second]
    }
  }
  set ordered {}
  foreach item [concat $outward $back] {
    lappend ordered {*}[lindex $item 1]
  }
  return $ordered
}

# Orders units (lists of instances) by the climbing and descending bands
proc scan_stitch::serpentine {units} {
  variable band
  variable strip_top
  if {![llength $units]} {
    return {}
  }
  if {$strip_top ne ""} {
    return [by_channel $units]
  }
  set xs {}
  foreach unit $units {
    lappend xs [lindex [location [lindex $unit 0]] 0]
  }
  set xs [lsort -real $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach unit $units {
    lassign [location [lindex $unit 0]] x y
    set row [expr {int(floor($y / $band))}]
    if {$x < $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend up [list $row $key $unit]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend down [list [expr {-$row}] $key $unit]
    }
  }
  set ordered {}
  foreach part [list $up $down] {
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $part]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# A port buffer beside the port, so that no port meets logic directly
proc scan_stitch::port_buffer {block bterm} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set box [$bterm getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$box xMin], [$die xMin] + 2000), [$die xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$die yMin] + 2000), [$die yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The net that a port's chain end joins: past an input buffer for scan_in,
# and for scan_out the pin of whatever drives the port (a port buffer's input
# or the port itself)
proc scan_stitch::input_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port}_chain"]
    $bterm connect $net
  }
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $sinks]} {
    error "scan_stitch.tcl: $port already drives logic"
  }
  set buffer [port_buffer $block $bterm]
  set chain [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain
  return $chain
}

# Removes a tie cell whose output no longer reaches anything
proc scan_stitch::remove_if_dangling {inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output ne "" && $output ne "NULL"} {
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
      return 0
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "" && $output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  return 1
}

proc scan_stitch::connect_output {block port net} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $port"
  }
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    # A port buffer: its input leaves the constant for the chain's end
    set input [$driver findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $net
    set tie ""
    foreach iterm [$constant getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
    if {![llength [$constant getITerms]] && ![llength [$constant getBTerms]]} {
      odb::dbNet_destroy $constant
    } elseif {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
      remove_if_dangling $tie
    }
    return
  }
  $bterm disconnect
  set buffer [port_buffer $block $bterm]
  set port_net [odb::dbNet_create $block "[$buffer getName]_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    remove_if_dangling $driver
  } elseif {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
    odb::dbNet_destroy $old
  }
}

proc scan_stitch::run {chains} {
  set block [ord::get_db_block]

  # Scan flops by clock root
  array set flops {}
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {$root eq ""} {
      error "scan_stitch.tcl: no clock port found for [$inst getName]"
    }
    lappend flops($root) $inst
    incr total
  }

  # Units: a first stage with its second stage, or a single flop
  array set units {}
  array set taken {}
  foreach root [array names flops] {
    array unset by_name
    foreach inst $flops($root) {
      set by_name([register_name [$inst getName]]) $inst
    }
    foreach inst $flops($root) {
      set second [second_stage_name [$inst getName]]
      if {$second ne ""} {
        if {![info exists by_name($second)]} {
          error "scan_stitch.tcl: no second stage $second on clock $root"
        }
        lappend units($root) [list $inst $by_name($second)]
        set taken([$by_name($second) getName]) 1
      }
    }
    foreach inst $flops($root) {
      set name [$inst getName]
      if {[info exists taken($name)]} continue
      if {[second_stage_name $name] ne ""} continue
      lappend units($root) [list $inst]
    }
  }

  set stitched 0
  array set used {}
  foreach chain $chains {
    lassign $chain scan_in scan_out root strips strip
    if {![info exists units($root)]} {
      error "scan_stitch.tcl: no scan flops on clock $root"
    }
    set used($root) 1
    # Strips of equal flop count from west to east
    set decorated {}
    foreach unit $units($root) {
      lappend decorated [list [lindex [location [lindex $unit 0]] 0] $unit]
    }
    set sorted {}
    foreach entry [lsort -real -index 0 $decorated] {
      lappend sorted [lindex $entry 1]
    }
    set count 0
    foreach unit $sorted {
      incr count [llength $unit]
    }
    set mine {}
    set seen 0
    foreach unit $sorted {
      set index [expr {min($strips - 1, int($seen * $strips / double($count)))}]
      if {$index == $strip} {
        lappend mine $unit
      }
      incr seen [llength $unit]
    }
    set order {}
    foreach unit [serpentine $mine] {
      lappend order {*}$unit
    }
    if {![llength $order]} {
      error "scan_stitch.tcl: chain $scan_in has no flops"
    }
    set previous [input_net $block $scan_in]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_output $block $scan_out $previous
    set last [lindex $order end]
    if {[second_stage_name [$last getName]] ne ""} {
      error "scan_stitch.tcl: chain $scan_in ends on a first stage"
    }
    puts "scan_stitch.tcl: $scan_in -> $scan_out on $root: [llength $order] flops, last [$last getName]"
    incr stitched [llength $order]
  }
  foreach root [array names flops] {
    if {![info exists used($root)]} {
      error "scan_stitch.tcl: flops on clock $root are in no chain"
    }
  }
  if {$stitched != $total} {
    error "scan_stitch.tcl: $stitched of $total scan flops stitched"
  }
  puts "scan_stitch.tcl: $total scan flops in [llength $chains] chains"
}
