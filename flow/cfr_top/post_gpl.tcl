# After global placement: the top's own scan chains, then supplies
#
# Chains 0 to 7 run through the partitions and are joined in the RTL. Chain 8
# takes the top's core-clock flops and chain 9 its register-clock flops.
source [file join [file dirname [info script]] .. scan_stitch.tcl]
scan_stitch::run {
  {scan_in[8] scan_out[8] coreclk 1 0}
  {scan_in[9] scan_out[9] regclk 1 0}
}
global_connect
