# Scan flops in place of the plain ones

# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name, with its scan enable on scan_en. Until the chains are stitched its scan
# input takes its own QN. A scan input on D would repeat every clock crossing
# and the raw reset at a pin that their bounds don't name. The masters differ
# in their pins, so each flop is made anew.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} continue
  set master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  if {$master eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $name"
  }
  set flop [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $flop]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm QN] connect $output
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan_swap.tcl: $swapped flops swapped, $plain plain flops left"
if {$plain} {
  error "scan_swap.tcl: flops without a scan twin"
}

