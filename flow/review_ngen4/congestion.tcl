# Top global route, then its congestion over ch3's SRAM channel and beside the PLL keep-out

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REVIEW_STAGE)] ? $::env(REVIEW_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
set reports $::env(REPORTS_DIR)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc value_or {dictionary default args} {
  if {[dict exists $dictionary {*}$args]} {
    return [dict get $dictionary {*}$args]
  }
  return $default
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Regions
set channels {}
foreach name {u_ch2 u_ch3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    error "congestion.tcl: no placed partition $name"
  }
  dict set channels $name [$inst getBBox]
}
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] == [$die yMin] && [$box xMax] == [$die xMax] && [$box xMin] > [$die xMin]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "congestion.tcl: no keep-out obstruction at the south-east corner"
}
set ch2 [dict get $channels u_ch2]
set ch3 [dict get $channels u_ch3]
set slot [expr {round(2.0 * $dbu)}]
set regions [list \
  ch3_channel [list [$ch3 xMax] [$ch3 yMin] [$keepout xMin] [$ch3 yMax]] \
  ch3_channel_beside_keepout [list [$ch3 xMax] [$ch3 yMin] [$keepout xMin] [$keepout yMax]] \
  south_strip_under_ch3_channel [list [$ch3 xMax] [$die yMin] [$keepout xMin] [$ch3 yMin]] \
  slot_west_of_keepout [list [expr {[$keepout xMin] - $slot}] [$die yMin] [$keepout xMin] [$keepout yMax]] \
  column_above_keepout [list [$keepout xMin] [$keepout yMax] [$die xMax] [$die yMax]] \
  ch2_channel [list [$ch2 xMax] [$ch2 yMin] [$ch3 xMin] [$ch2 yMax]]]

# Route as the flow's global route step does before its repair. The route is kept even
# with overflow, so that the overflow can be read; the flow itself would stop there.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$additional_args
log_cmd global_route -congestion_report_file $reports/congestion_review.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

write_guides $reports/congestion_review.guide

# Gcell usage by layer. The grid's capacity is a layer's whole track count and its usage
# counts blocked and derated tracks along with the wires, so usage above capacity is
# overflow, as in the router's own report.
set grid [$block getGCellGrid]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set layers {}
for {set level 2} {$level <= 7} {incr level} {
  lappend layers [$tech findLayer M$level]
}

set east [$ch2 xMin]
set csv [open $reports/congestion_east.csv w]
puts $csv "x0,y0,x1,y1,[join [lmap layer $layers {set _ "[$layer getName]_usage,[$layer getName]_capacity"}] ,]"
set totals {}
set max_ratio {}
set full {}
set overflow {}
set die_overflow {}
set die_hotspots {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x0 [lindex $grid_x $i]
  set x1 [lindex $grid_x [expr {$i + 1}]]
  set in_east [expr {$x1 > $east}]
  set cx [expr {($x0 + $x1) / 2}]
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set y0 [lindex $grid_y $j]
    set y1 [lindex $grid_y [expr {$j + 1}]]
    set cy [expr {($y0 + $y1) / 2}]
    set inside {}
    foreach {name box} [expr {$in_east ? $regions : {}}] {
      lassign $box rx0 ry0 rx1 ry1
      if {$cx >= $rx0 && $cx < $rx1 && $cy >= $ry0 && $cy < $ry1} {
        lappend inside $name
      }
    }
    set row [list [um $x0] [um $y0] [um $x1] [um $y1]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      lappend row $usage $capacity
      if {$capacity == 0} continue
      set key [$layer getName]
      if {$usage > $capacity} {
        dict set die_overflow $key [expr {[value_or $die_overflow 0 $key] + $usage - $capacity}]
        dict incr die_hotspots $key
      }
      foreach name $inside {
        lassign [value_or $totals {0 0} $name $key] total_usage total_capacity
        dict set totals $name $key [list [expr {$total_usage + $usage}] [expr {$total_capacity + $capacity}]]
        set ratio [expr {double($usage) / $capacity}]
        if {$ratio > [value_or $max_ratio 0.0 $name $key]} {
          dict set max_ratio $name $key $ratio
        }
        if {$usage >= $capacity} {
          dict incr full $name,$key
        }
        if {$usage > $capacity} {
          dict set overflow $name,$key [expr {[value_or $overflow 0 $name,$key] + $usage - $capacity}]
        }
      }
    }
    if {$in_east} {
      puts $csv [join $row ,]
    }
  }
}
close $csv

# Outlines for the picture
set outlines [open $reports/congestion_outlines.csv w]
puts $outlines "kind,name,x0,y0,x1,y1"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $east} continue
  set kind [expr {$master eq "cfr_channel" ? "partition" : "sram"}]
  puts $outlines [join [list $kind [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
}
puts $outlines [join [list keepout keepout [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]]] ,]
foreach {name box} $regions {
  puts $outlines [join [concat region $name [lmap value $box {um $value}]] ,]
}
close $outlines

# Summary
set out [open $reports/congestion_ch3.txt w]
puts $out "design [$block getName], stage $stage, gcell [format %.3f [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]] um"
puts $out "SRAMs [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeram*]]"
foreach {name box} $regions {
  puts $out [format "region %s: x %.3f-%.3f y %.3f-%.3f um" $name \
    [um [lindex $box 0]] [um [lindex $box 2]] [um [lindex $box 1]] [um [lindex $box 3]]]
}
puts $out ""
puts $out "Overflow over the die, from the gcell grid"
foreach layer $layers {
  set key [$layer getName]
  puts $out [format "%-5s %6.0f tracks in %d gcells" $key [value_or $die_overflow 0 $key] [value_or $die_hotspots 0 $key]]
}
puts $out ""
puts $out [format "%-30s %-5s %9s %9s %7s %7s %6s %9s" region layer usage capacity use% max% full overflow]
foreach {name box} $regions {
  if {![dict exists $totals $name]} {
    error "congestion.tcl: region $name holds no gcell"
  }
  set sum_usage 0
  set sum_capacity 0
  foreach layer $layers {
    set key [$layer getName]
    if {![dict exists $totals $name $key]} continue
    lassign [dict get $totals $name $key] usage capacity
    set sum_usage [expr {$sum_usage + $usage}]
    set sum_capacity [expr {$sum_capacity + $capacity}]
    puts $out [format "%-30s %-5s %9.0f %9.0f %7.1f %7.1f %6d %9.0f" $name $key $usage $capacity \
      [expr {100.0 * $usage / $capacity}] [expr {100.0 * [dict get $max_ratio $name $key]}] \
      [value_or $full 0 $name,$key] [value_or $overflow 0 $name,$key]]
  }
  puts $out [format "%-30s %-5s %9.0f %9.0f %7.1f" $name all $sum_usage $sum_capacity \
    [expr {100.0 * $sum_usage / $sum_capacity}]]
}
close $out
puts [exec cat $reports/congestion_ch3.txt]
