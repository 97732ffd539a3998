# Leaf buffers beside their registers
#
# A split leaf keeps its old buffer where the tree builder put it, in the
# middle of the whole leaf, so the half that it keeps can lie 74 um away.
# Three registers of such a leaf saw 61.4 ps of clock slew at TT in sign-off
# (top-route-4). At the clock tree every leaf buffer goes to the centre of its
# registers (centre). On the routed top, a leaf buffer that still stands
# farther than the span from one of its registers moves there too, the rest
# of the design is held in place, and only the moved buffers' nets are routed
# again (move).

namespace eval clock_leaves {}

proc clock_leaves::far_leaves {limit} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    set leaf ""
    set sinks {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] ni {CLK clk}} {
          set registers 0
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$leaf eq "" || ![llength $sinks] || !$registers} continue
    if {![string match clkbuf_* [$leaf getName]]} continue
    set box [$leaf getBBox]
    set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign $sink x y
      set farthest [expr {max($farthest, abs($x - $leaf_x) + abs($y - $leaf_y))}]
      incr sum_x $x
      incr sum_y $y
    }
    if {$farthest > $limit} {
      lappend found [list $leaf [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $farthest [llength $sinks]]
    }
  }
  return $found
}

proc clock_leaves::centre {} {
  set leaves [far_leaves -1]
  foreach entry $leaves {
    lassign $entry leaf x y farthest count
    set master [$leaf getMaster]
    $leaf setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
  }
  puts "clock_leaves.tcl: [llength $leaves] leaf buffers placed at the centre of their registers"
}

proc clock_leaves::move {span} {
  set block [ord::get_db_block]
  set limit [expr {round($span * [$block getDbUnitsPerMicron])}]
  set leaves [far_leaves $limit]
  if {![llength $leaves]} {
    puts "clock_leaves.tcl: no leaf buffer farther than $span um from its registers"
    return
  }

  # Held cells
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set nets {}
  foreach entry $leaves {
    lassign $entry leaf x y farthest count
    set master [$leaf getMaster]
    $leaf setPlacementStatus PLACED
    $leaf setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lappend nets [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]
    puts [format "clock_leaves.tcl: %s moved to its %d registers, %.1f um from the farthest" \
      [$leaf getName] $count [ord::dbu_to_microns $farthest]]
  }
  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Incremental route of the moved buffers' nets
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_leaf_drc.rpt] -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    error "clock_leaves.tcl: the design has unrouted nets after the leaf moves"
  }
  puts "clock_leaves.tcl: [llength $leaves] leaf buffers moved, [llength [lsort -unique $nets]] nets routed again"
}
