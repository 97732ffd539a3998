# Block outline, derived from the size of the placed partition

# Partition pitch and origins snap to 0.432 um in x (sites, M1-M5 tracks) and 0.048 um in y
# (M4 tracks), so the partitions' and SRAMs' edge pins land on the top's tracks. The core keeps
# a margin of one track grid in x and two rows in y, so the edge rails keep their vias.
proc cfr_top_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "cfr_channel" } {
      lappend partitions $inst
    }
  }
  if { [llength $partitions] == 0 } {
    error "no cfr_channel instance in the netlist"
  }
  set master [[lindex $partitions 0] getMaster]
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]

  # SRAM channel east of each partition, south strip for the top's logic, north strip for the
  # link port buffers, and the PLL column
  set channel 12.0
  set pitch [expr { floor(($width + $channel) / 0.432) * 0.432 }]
  set margin_x 0.432
  set margin_y 0.54
  set south [expr { ceil(($margin_y + 14.0) / 0.048) * 0.048 }]
  set north 2.16
  set column 40.0
  set die_width [expr { $margin_x + [llength $partitions] * $pitch + $column }]
  set die_height [expr { ceil(($south + $height + $north + $margin_y) / 0.27) * 0.27 }]

  return [dict create partitions $partitions width $width height $height pitch $pitch \
    channel [expr { $pitch - $width }] south $south column $column \
    margin_x $margin_x margin_y $margin_y die_width $die_width die_height $die_height]
}

set outline [cfr_top_outline]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [dict get $outline die_width] [dict get $outline die_height]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  [dict get $outline margin_x] [dict get $outline margin_y] \
  [expr { [dict get $outline die_width] - [dict get $outline margin_x] }] \
  [expr { [dict get $outline die_height] - [dict get $outline margin_y] }]]
puts [format "cfr_top outline: partition %.3f x %.3f um, pitch %.3f um, channel %.3f um, die %s" \
  [dict get $outline width] [dict get $outline height] [dict get $outline pitch] \
  [dict get $outline channel] $::env(DIE_AREA)]
