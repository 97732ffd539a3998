# Abstract obstructions: the level's own layers, with the PLL keep-out left open
#
# write_abstract_lef covers every occupied layer over the whole outline. The keep-out's routing
# blockage occupies M8, M9 and Pad as well, so that abstract closed the block to the chip's
# router and grid. Its OBS section is written again here from the table below.

set abstract [file join $out $name.lef]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Obstructed layers by level
# The top obstructs its vias with its metals. The partition keeps the layers that the top was
# routed with, M1 to M6, and its vias stay open so that the top's pin access is unchanged.
set obstruction_plan {
  cfr_channel {top M6 vias 0}
  cfr_top {top M7 vias 1}
}
if { ![dict exists $obstruction_plan $name] } {
  error "abstract.tcl: no obstruction plan for $name"
}
set top_layer [dict get $obstruction_plan $name top]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Metals from M1 to the top layer, and the vias between them where the plan obstructs those
set layers {}
set metals {}
set via ""
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if { $type == "CUT" && [llength $metals] > 0 } {
    set via [$layer getName]
  }
  if { $type != "ROUTING" || [$layer getRoutingLevel] < 1 } {
    continue
  }
  if { [$layer getRoutingLevel] > $top_level } {
    break
  }
  if { $via != "" && [dict get $obstruction_plan $name vias] } {
    lappend layers $via
  }
  lappend layers [$layer getName]
  lappend metals [$layer getName]
  set via ""
}

# Supply pins sit on the top layer, where the level above lands on them
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] != $top_layer } {
        error "abstract.tcl: [$bterm getName] has a pin on [[$box getTechLayer] getName], not on $top_layer"
      }
    }
  }
}

# The written OBS section and its extent on the level's metals
set stream [open $abstract]
set lines [split [read $stream] "\n"]
close $stream
set first [lsearch -exact $lines "  OBS"]
if { $first < 0 } {
  error "abstract.tcl: no OBS section in $abstract"
}
set last [lsearch -exact -start $first $lines "  END"]
set extent {}
set layer ""
foreach line [lrange $lines $first $last] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    continue
  }
  if { $layer in $metals && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
    if { $extent == {} } {
      set extent $box
    } else {
      set extent [list [expr { min([lindex $extent 0], [lindex $box 0]) }] \
        [expr { min([lindex $extent 1], [lindex $box 1]) }] \
        [expr { max([lindex $extent 2], [lindex $box 2]) }] \
        [expr { max([lindex $extent 3], [lindex $box 3]) }]]
    }
  }
}
if { $extent == {} } {
  error "abstract.tcl: $abstract obstructs none of $metals"
}

# Keep-outs
# Each hard placement blockage (the PLL corner) is cut out of every obstructed layer.
proc subtract_box { box hole } {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if { $hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0 } {
    return [list $box]
  }
  set pieces {}
  if { $hy0 > $y0 } {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  if { $hy1 < $y1 } {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  set low [expr { max($y0, $hy0) }]
  set high [expr { min($y1, $hy1) }]
  if { $hx0 > $x0 } {
    lappend pieces [list $x0 $low $hx0 $high]
  }
  if { $hx1 < $x1 } {
    lappend pieces [list $hx1 $low $x1 $high]
  }
  return $pieces
}

set boxes [list $extent]
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set hole [$blockage getBBox]
  set hole [list [$hole xMin] [$hole yMin] [$hole xMax] [$hole yMax]]
  set boxes [concat {*}[lmap box $boxes { subtract_box $box $hole }]]
}

set section [list "  OBS"]
foreach layer $layers {
  lappend section "    LAYER $layer ;"
  foreach box $boxes {
    lappend section "     RECT  [join [lmap value $box { expr { double($value) / $dbu } }]] ;"
  }
}
lappend section "  END"

set stream [open $abstract w]
puts -nonewline $stream [join [concat [lrange $lines 0 $first-1] $section [lrange $lines $last+1 end]] "\n"]
close $stream
puts "abstract: [llength $boxes] obstruction boxes on [join $layers {, }]"
