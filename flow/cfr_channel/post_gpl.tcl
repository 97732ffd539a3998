# After global placement: scan chains by location, then supplies
#
# One link-clock chain, and four core-clock chains in strips of equal flop
# count from west to east. The scan ports lie at the south-east end of the
# south edge.
source [file join [file dirname [info script]] .. scan_stitch.tcl]
scan_stitch::run {
  {scan_in[0] scan_out[0] rxclk 1 0}
  {scan_in[1] scan_out[1] coreclk 4 0}
  {scan_in[2] scan_out[2] coreclk 4 1}
  {scan_in[3] scan_out[3] coreclk 4 2}
  {scan_in[4] scan_out[4] coreclk 4 3}
}
source [file join [file dirname [info script]] connect_supplies.tcl]
