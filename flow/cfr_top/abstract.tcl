# Partition views for the top: abstract LEF and one Liberty view per corner

# Each corner runs in a session of its own. With several corners loaded, every view would get
# the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_${process}_nldm_2\[12\]*.lib*]] {
  read_liberty $lib
}
read_db $::env(CHANNEL_ODB)

# The partition's SDC without its driving cells. write_timing_model would count the clock
# port's driver into every arc, and the top drives the partition's pins with its own cells.
set source [open $::env(CHANNEL_SDC)]
set sdc [file join $::env(CHANNEL_VIEWS) cfr_channel_views.sdc]
set copy [open $sdc w]
while { [gets $source line] >= 0 } {
  if { ![regexp {^\s*set_driving_cell\y} $line] } {
    puts $copy $line
  }
}
close $source
close $copy
# A database with a clock tree is timed on the propagated tree, a routed one on
# extracted parasitics
set stage placed
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
if {$stage ni {placed cts routed}} {
  error "abstract.tcl: unknown stage $stage"
}
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
set ::env(SDC_MODE) func
read_sdc $sdc

source $platform/setRC.tcl
if {$stage eq "routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cfr_channel_$corner \
  [file join $::env(CHANNEL_VIEWS) cfr_channel_$corner.lib]
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers [file join $::env(CHANNEL_VIEWS) cfr_channel.lef]
}
