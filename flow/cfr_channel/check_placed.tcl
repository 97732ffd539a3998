# Placed partition checks for CI: constraints, endpoints, supplies and macros

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHANNEL_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}

# Constraints of one mode; a name that matches nothing is an error
set sdc $::env(CHANNEL_CHECK_SDC)
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(STA|ORD)-[0-9]+} $line] || [regexp -nocase {not found|error} $line]} {
    lappend failures "$sdc: $line"
  }
}

# OpenSTA starts no path at an input without a delay, where sign-off times
# the bound alone, so the check gives the SDC's asynchronous inputs a zero delay.
if {[info exists ::asynchronous_inputs]} {
  set_input_delay 0 -clock [lindex [all_clocks] 0] $::asynchronous_inputs
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift it would call every gated register unclocked. Sign-off
# times them; here the scan enable is freed after its case was read.
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Unconstrained endpoints, unclocked registers, loops and clock faults
tee -variable setup_log -quiet {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "$sdc: $line"
  }
}

# Every supply pin on its net, and each grid in one piece
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Before legalization the cells sit off their rows, so the grid is checked on
# its own there, and the cells' pins only by their nets above.
set grid_options {}
if {[string match *place_gp* [file tail $::env(CHANNEL_CHECK_ODB)]]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net {*}$grid_options } message]} {
    lappend failures "supply: $net: $message"
  }
}

# Macros inside the core, fixed, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend failures "macro: [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_placed: [llength $macros] macros"

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_placed: FAIL $failure"
  }
  exit 1
}
puts "check_placed: PASS"
