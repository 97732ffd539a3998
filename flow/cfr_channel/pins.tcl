# Partition pins by edge, following the data flow from north to south

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the pins evenly from start to end along one edge, each on the nearest free track of its layer
proc place_along {names edge layer start end} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set vertical [expr {$edge in {north south}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set used {}
  for {set i 0} {$i < $count} {incr i} {
    set wanted [ord::microns_to_dbu [expr {$start + $i * $step}]]
    set best ""
    foreach track $tracks {
      if {$track in $used} continue
      if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
        set best $track
      }
    }
    lappend used $best
    set along [ord::dbu_to_microns $best]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along 0] }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
    }
    set size [expr {$vertical ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# North: link receiver, clock and raw reset in the middle
set rx_data [ports_matching {rx_data*}]
set north [concat [lrange $rx_data 0 31] [ports_matching {rx_valid rxclk rx_rst_n rx_somb}] [lrange $rx_data 32 end]]
place_along $north north M5 2.0 [expr {$die_width - 2.0}]

# South: configuration and alignment from the top, output words around the
# core clock, then status and scan
set tx_data [ports_matching {tx_data*}]
set south [concat [ports_matching {cfg_* align_* core_rst_n}] [lrange $tx_data 0 31] \
  [ports_matching {tx_valid coreclk tx_sat}] [lrange $tx_data 32 end] [ports_matching {stat_* scan_*}]]
place_along $south south M5 1.0 [expr {$die_width - 1.0}]

# East: one band per generator, level with its pulse memory. Stage 1's generators
# share the upper half and stage 2's the lower half. Inside a band the pins run
# from bottom to top as the memory's do: read data, address, read strobe.
set pm_data [ports_matching {pm_data*}]
set pm_addr [ports_matching {pm_addr*}]
set pm_read [ports_matching {pm_read*}]
set generators [llength $pm_read]
set stage1_generators [expr {($generators + 1) / 2}]
set stage2_generators [expr {$generators / 2}]
set band_height 10.8
for {set g 0} {$g < $generators} {incr g} {
  if {$g < $stage1_generators} {
    set slot [expr {$die_height / 2.0 / $stage1_generators}]
    set centre [expr {$die_height - ($g + 0.5) * $slot}]
  } else {
    set slot [expr {$die_height / 2.0 / $stage2_generators}]
    set centre [expr {$die_height / 2.0 - ($g - $stage1_generators + 0.5) * $slot}]
  }
  set band [concat [lrange $pm_data [expr {21 * $g}] [expr {21 * $g + 20}]] \
    [lrange $pm_addr [expr {6 * $g}] [expr {6 * $g + 5}]] [lindex $pm_read $g]]
  set bottom [expr {$centre - $band_height / 2.0}]
  place_along $band east M4 $bottom [expr {$bottom + $band_height}]
  puts [format "pins.tcl: generator %d pins from y %.3f to %.3f um" $g $bottom [expr {$bottom + $band_height}]]
}

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed [llength [$bterm getBPins]]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      set placed 0
    }
  }
  if {!$placed} {
    error "pins.tcl: [$bterm getName] has no place on an edge"
  }
}
