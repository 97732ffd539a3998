# Timing view, abstract, SPEF and SDC of one level at one corner
#
# Each corner runs in a session of its own. With several corners loaded, every
# view would get the slow corner's clock-to-output and hide hold misses above.

set name $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set stage $::env(VIEW_STAGE)
if {$stage ni {placed cts routed}} {
  error "views.tcl: unknown stage $stage"
}
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  error "views.tcl: unknown mode $mode"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
file mkdir $out

# Libraries of the corner: cells of every flavour, then the macros' views
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_${process}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
  }
}
read_db $::env(VIEW_ODB)

# The level's SDC without its driving cells. write_timing_model would count the
# clock port's driver into every arc, and the level above drives the pins with
# its own cells.
set source [open $::env(VIEW_SDC)]
set sdc [file join $out ${name}_views.sdc]
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\y} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
set ::env(SDC_MODE) $mode
read_sdc $sdc
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_scan_enable.tcl]
}

source $platform/setRC.tcl
if {$mode eq "shift"} {
  # The shift model is written on the func session's extraction of the corner
  set extracted [file join $out ${name}_$corner.spef]
  if {![file readable $extracted]} {
    error "views.tcl: no $extracted from the func session"
  }
  read_spef $extracted
} elseif {$stage eq "routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # OpenSTA times with the extraction only once it is read back as SPEF
  set extracted [file join $out ${name}_$corner.spef]
  write_spef $extracted
  read_spef $extracted
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set model [expr {$mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]
write_timing_model -library_name $model [file join $out $model.lib]
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $name.lef]
  source [file join [file dirname [info script]] abstract.tcl]
  if {$stage eq "routed"} {
    write_spef [file join $out $name.spef]
  }
}
