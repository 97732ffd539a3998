# Chip-level trial of the block's abstract: a 40 x 40 um PLL in the keep-out, wires across the
# block on M8 and M9, and an M8 grid on the block's M7 supply pins

set platform $::env(PLATFORM_DIR)
set block_lef $::env(TRIAL_BLOCK_LEF)
set out $::env(TRIAL_OUT)
file mkdir $out

# PLL stand-in
# It owns M1 to M7 like a hard macro, with its clock output on M5 at its south edge and its
# reference input on M4 at its east edge.
set pll_lef [file join $out pll_standin.lef]
set stream [open $pll_lef w]
puts $stream {VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO pll_standin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 40 ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 19.968 0 19.992 0.192 ;
    END
  END clk_out
  PIN ref_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 39.808 19.968 40 19.992 ;
    END
  END ref_in
  OBS
    LAYER M1 ; RECT 0 0 40 40 ;
    LAYER M2 ; RECT 0 0 40 40 ;
    LAYER M3 ; RECT 0 0 40 40 ;
    LAYER M4 ; RECT 0 0 40 40 ;
    LAYER M5 ; RECT 0 0 40 40 ;
    LAYER M6 ; RECT 0 0 40 40 ;
    LAYER M7 ; RECT 0 0 40 40 ;
  END
END pll_standin
END LIBRARY}
close $stream

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $block_lef
read_lef $pll_lef

# Chip netlist: the PLL's clock out and reference in, SYSREF into the block, and one wire that
# crosses the whole block from west to east
set netlist [file join $out chip.v]
set stream [open $netlist w]
puts $stream {module chip (pll_clk, pll_ref, sysref, cross_west, cross_east);
  output pll_clk;
  input pll_ref;
  input sysref;
  input cross_west;
  output cross_east;
  assign cross_east = cross_west;
  cfr_top u_block (.sysref(sysref));
  pll_standin u_pll (.clk_out(pll_clk), .ref_in(pll_ref));
endmodule}
close $stream
read_verilog $netlist
link_design chip

# Floorplan: the block in from the die's south-west corner, the PLL in its keep-out
# The block's origin must be a multiple of 0.432 um in x and 2.16 um in y, so that its edge pins
# stay on the chip's M4 and M5 tracks and its sites on the chip's grid.
set margin 43.2
set block_master [[ord::get_db] findMaster cfr_top]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set block_width [expr { double([$block_master getWidth]) / $dbu }]
set block_height [expr { double([$block_master getHeight]) / $dbu }]
set die_width [expr { $block_width + 2 * $margin }]
set die_height [expr { $block_height + 2 * $margin }]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr { $die_width - 1 }] [expr { $die_height - 1 }]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set block_inst [$block findInst u_block]
$block_inst setLocation [expr { round($margin * $dbu) }] [expr { round($margin * $dbu) }]
$block_inst setPlacementStatus FIRM
set pll_x [expr { $margin + $block_width - 40.0 }]
set pll_inst [$block findInst u_pll]
$pll_inst setLocation [expr { round($pll_x * $dbu) }] [expr { round($margin * $dbu) }]
$pll_inst setPlacementStatus FIRM

# Pins
set sysref_box [[$block_master findMTerm sysref] getBBox]
set sysref_x [expr { $margin + ([$sysref_box xMin] + [$sysref_box xMax]) / 2.0 / $dbu }]
place_pin -pin_name sysref -layer M5 -location [list $sysref_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name pll_clk -layer M5 -location [list [expr { $pll_x + 19.98 }] 0] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name pll_ref -layer M4 -location [list $die_width [expr { $margin + 19.98 }]] -pin_size {0.192 0.024} -force_to_die_boundary
set cross_y [expr { $margin + $block_height / 2.0 }]
place_pin -pin_name cross_west -layer M8 -location [list 0 $cross_y] -pin_size {0.4 0.08} -force_to_die_boundary
place_pin -pin_name cross_east -layer M8 -location [list $die_width $cross_y] -pin_size {0.4 0.08} -force_to_die_boundary

puts "trial: check_placement"
check_placement -verbose -report_file_name [file join $out check_placement.rpt]

# Chip grid: M8 straps across the block at the pitch that the block's drop analysis assumes,
# landing on its M7 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
define_pdn_grid -name block -voltage_domains CORE -macro -cells cfr_top -halo {0 0 0 0}
add_pdn_connect -grid block -layers {M7 M8}
pdngen

set vias [dict create VDD 0 VSS 0]
set straps [dict create VDD 0 VSS 0]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        set via [expr { [$wire getTechVia] != "NULL" ? [$wire getTechVia] : [$wire getBlockVia] }]
        if { [[$via getBottomLayer] getName] == "M7" } {
          dict incr vias $name
        }
      } elseif { [[$wire getTechLayer] getName] == "M8" } {
        dict incr straps $name
      }
    }
  }
}
puts "trial: M8 straps VDD [dict get $straps VDD] VSS [dict get $straps VSS], M7 to M8 vias VDD [dict get $vias VDD] VSS [dict get $vias VSS]"

set_routing_layers -signal M2-M9
global_route -guide_file [file join $out route.guide] -verbose
detailed_route -output_drc [file join $out route_drc.rpt] -droute_end_iter 10
write_db [file join $out chip.odb]

set open {}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] == "NULL" } {
    lappend open [$net getName]
  }
}
# Layers of each routed net
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
    continue
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT] } {
      set layer [[$decoder getLayer] getName]
      if { $layer ni $layers } {
        lappend layers $layer
      }
    }
  }
  puts "trial: net [$net getName] on [join $layers {, }]"
}

puts "trial: unrouted signal nets: [expr { [llength $open] ? [join $open {, }] : {none} }]"
