# Scan enable in shift, for a session that has read the SDC in shift
#
# With SE held at 1, OpenSTA drops the ICGx1 arc that carries the rising clock
# edge, and the gated flops lose their clock. So the constant is moved from the
# scan_en port to the scan flops' SE pins, and the clock gates' SE stays free,
# as in flat timing (flow/flat_design.tcl).

unset_case_analysis [get_ports scan_en]
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] == 0} {
  error "shift_scan_enable.tcl: no SDFH* scan flops to hold in shift"
}
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
puts "shift_scan_enable.tcl: scan enable held at 1 on [llength $scan_flops] scan flops"
