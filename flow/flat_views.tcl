# Netlist and estimated SPEF of a placed database, for flat timing before routing

read_db $::env(VIEW_ODB)

# Liberty only sets the units and pin directions here, so the slow corner serves both corners
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_SS_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
if { [[ord::get_db] findMaster fakeram7_64x21] ne "NULL" } {
  read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
}

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)

# Taps, fillers and decaps have no signal pins and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
