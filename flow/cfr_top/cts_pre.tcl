# Before the clock tree
#
# The platform estimates clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5

# The tree builder would put the pulse SRAMs on the partitions' macro tree,
# which starts early by the partitions' insertion delay. The SRAMs talk to the
# top's own registers and to the partitions' flops, which the tree places at
# the same time, so they leave the tree here and join the register tree after
# it is built (cts_post.tcl).
source [file join [file dirname [info script]] .. scan_stitch.tcl]
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set root [scan_stitch::clock_root_of_pin $iterm]
  if {$root eq ""} {
    error "cts_pre.tcl: no clock port found for [$inst getName]"
  }
  lappend ::sram_clocks [list [$inst getName] $root]
  $iterm disconnect
}
puts "cts_pre.tcl: [llength $::sram_clocks] SRAM clock pins taken off the tree"
