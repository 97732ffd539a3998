# Top power grid: one supply pair, M7 straps as the block's supply pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell area
# M5 and M6 stop at the partitions, which own those layers. M7 runs over everything and is where
# the chip's M8 grid feeds the block.
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 10.8
set m7_offset 2.0
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -starts_with GROUND

# SRAM columns
set sram_masters {}
set sram_columns {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match fakeram7_* $master] } {
    continue
  }
  if { [lsearch $sram_masters $master] < 0 } {
    lappend sram_masters $master
  }
  set column [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  if { [lsearch $sram_columns $column] < 0 } {
    lappend sram_columns $column
  }
}

# M7 straps over the SRAMs
# An SRAM draws about 7 mA at sign-off, all of it down M7 from where the chip's M8 crosses, so
# with the pin straps alone the SRAMs dropped 4.2%. Every SRAM column gets more straps over the
# macro, in the gaps of the pin pattern, to three of each supply counting the pin straps. With
# one VSS strap an SRAM dropped 2.67% on VSS once the outline moved the chip's M8 feeds off the
# SRAM columns (signoff-clean-1), so neither supply relies on where the feeds fall.
# pdngen drops a strap 0.1 um from another, so they stand 0.2 um apart.
set column_straps [dict create VDD 3 VSS 3]
set strap_gap [expr { round(0.2 * $dbu) }]
set width [expr { round($m7_width * $dbu) }]
set track [expr { round(0.064 * $dbu) }]
set core [$block getCoreArea]
foreach column $sram_columns {
  lassign $column left right
  set taken {}
  set count [dict create VDD 0 VSS 0]
  set x [expr { [$core xMin] + round(($m7_offset - $m7_width / 2) * $dbu) }]
  for { } { $x < $right } { incr x [expr { round($m7_pitch * $dbu) }] } {
    set vdd_x [expr { $x + $width + round($m7_spacing * $dbu) }]
    foreach net {VSS VDD} edge [list $x $vdd_x] {
      lappend taken [list $edge [expr { $edge + $width }]]
      if { $edge >= $left && $edge + $width <= $right } {
        dict incr count $net
      }
    }
  }

  set x $left
  while { $x + $width <= $right } {
    set missing [dict map {net wanted} $column_straps { expr { $wanted - [dict get $count $net] } }]
    set net [expr { [dict get $missing VDD] >= [dict get $missing VSS] ? "VDD" : "VSS" }]
    if { [dict get $missing $net] <= 0 } {
      break
    }
    set clear 1
    foreach span $taken {
      if { $x < [lindex $span 1] + $strap_gap && $x + $width + $strap_gap > [lindex $span 0] } {
        set clear 0
        break
      }
    }
    if { !$clear } {
      incr x $track
      continue
    }
    set center [expr { double($x + $width / 2 - [$core xMin]) / $dbu }]
    add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch [expr { double([$core dx]) / $dbu }] \
      -offset $center -nets $net
    lappend taken [list $x [expr { $x + $width }]]
    dict incr count $net
    incr x [expr { $width + $strap_gap }]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays stand 34 nm apart, below the deck's 45 nm.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# The partitions' supply pins are M6 straps, and the top's M7 straps land on them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells cfr_channel -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Pulse SRAMs
# The SRAMs' supply pins are M4 rails across the macro. M5 straps join them, and M6 straps over
# the macro join those to every M7 strap above it. The M6 offset keeps the outermost straps
# inside the macro, where the M5 straps end, so that every V5 is a full bar via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
