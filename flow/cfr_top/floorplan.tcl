# Top floorplan: partitions in a row, SRAMs in the channels, PLL keep-out, pins

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_height [expr { double([$die yMax]) / $dbu }]

# Partitions
set partitions [lsort -dictionary -index 0 [lmap inst [dict get $outline partitions] {
  list [$inst getName] $inst}]]
set pitch [dict get $outline pitch]
set south [dict get $outline south]
set index 0
foreach entry $partitions {
  set inst [lindex $entry 1]
  set x [expr { [dict get $outline margin_x] + $index * $pitch }]
  place_macro -macro_name [$inst getName] -location [format "%.3f %.3f" $x $south] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# SRAMs
# Each SRAM goes to the channel east of the partition whose generator it serves, centred on that
# generator's pm_* pins. The generator is found by following rd_out[0] through the output register
# to a pm_data pin of the partition.
proc pulse_memory_owner { sram } {
  set frontier [list [$sram findITerm "rd_out\[0\]"]]
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach sink [$net getITerms] {
        if { ![$sink isInputSignal] } {
          continue
        }
        set inst [$sink getInst]
        if { [[$inst getMaster] getName] == "cfr_channel" } {
          set name [[$sink getMTerm] getName]
          if { [regexp {^pm_data\[(\d+)\]$} $name -> bit] } {
            return [list $inst [expr { $bit / 21 }]]
          }
          continue
        }
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  error "no partition pm_data pin found behind [$sram getName]/rd_out\[0\]"
}

set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match "fakeram7_*" [$master getName]] } {
    continue
  }
  lassign [pulse_memory_owner $inst] partition generator
  set partition_x [expr { double([lindex [$partition getLocation] 0]) / $dbu }]
  set partition_y [expr { double([lindex [$partition getLocation] 1]) / $dbu }]

  set pin_y {}
  foreach mterm [[$partition getMaster] getMTerms] {
    set name [$mterm getName]
    if { ![regexp {^pm_(read|addr|data)\[(\d+)\]$} $name -> kind bit] } {
      continue
    }
    set width [dict get {read 1 addr 6 data 21} $kind]
    if { $bit / $width != $generator } {
      continue
    }
    set box [$mterm getBBox]
    lappend pin_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set centre [expr { $partition_y + [tcl::mathop::+ {*}$pin_y] / [llength $pin_y] }]

  set sram_width [expr { double([$master getWidth]) / $dbu }]
  set sram_height [expr { double([$master getHeight]) / $dbu }]
  set x [expr { floor(($partition_x + $pitch - $sram_width) / 0.054) * 0.054 }]
  set y [expr { round(($centre - $sram_height / 2.0) / 0.048) * 0.048 }]
  set y [expr { max($south, min($y, $south + [dict get $outline height] - $sram_height)) }]
  place_macro -macro_name [$inst getName] -location [format "%.3f %.3f" $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "%s: generator %d of %s at (%.3f, %.3f)" [$inst getName] $generator [$partition getName] $x $y]
  incr sram_count
}
if { $sram_count == 0 } {
  error "no pulse SRAM found"
}

# PLL keep-out
# The sampling-clock PLL takes the south end of the east column. It is blocked for cells and,
# on every routing layer, for wires.
set keepout [expr { round(40.0 * $dbu) }]
set x0 [expr { [$die xMax] - $keepout }]
odb::dbBlockage_create $block $x0 0 [$die xMax] $keepout
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer $x0 0 [$die xMax] $keepout
  }
}

# The tap cell step cuts rows only at macros, so rows end at the keep-out here.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout || [$box xMax] <= $x0 } {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set sites [expr { ($x0 - $row_x) / [$site getWidth] }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# Pins over and under the partitions
# Each rx or tx port that feeds one partition pin on its north or south edge is put straight
# above or below that pin, on the same layer, so the port net is one vertical wire.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match rx* $name] && ![string match tx* $name] } {
    continue
  }
  set net [$bterm getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] == "cfr_channel" } {
      set target $iterm
    }
  }
  if { $target == "" } {
    continue
  }
  set inst [$target getInst]
  set box [[$target getMTerm] getBBox]
  set height [[$inst getMaster] getHeight]
  if { [$box yMax] == $height } {
    set y $die_height
  } elseif { [$box yMin] == 0 } {
    set y 0
  } else {
    continue
  }
  set layer [[[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set x [expr { (double([lindex [$inst getLocation] 0]) + ([$box xMin] + [$box xMax]) / 2.0) / $dbu }]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.192} \
    -force_to_die_boundary
}

# Remaining pins
# Clock, reset and SYSREF enter under the channel in the middle of the row, where the coreclk
# spine starts. The register port and the scan ports take the west edge of the south strip.
set spine_x1 [expr { [dict get $outline margin_x] + 2 * $pitch }]
set spine_x0 [expr { $spine_x1 - [dict get $outline channel] }]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_x0 $spine_x1] \
  -pin_names {coreclk core_rst_n sysref}
set_io_pin_constraint -region [format "left:0.5-%.3f" [expr { $south - 0.5 }]] \
  -pin_names [get_ports {regclk reg_* scan_*}]
place_pins -hor_layers M4 -ver_layers M5

# Every pin is final here. The flow's own pin placement after global placement then finds
# nothing to move, and must not see these regions again.
clear_io_pin_constraints
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
