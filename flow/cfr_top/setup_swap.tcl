# Setup misses of the routed top, by SLVT on their paths
#
# The ECO's last route can leave a long net slower than the round before it
# saw (u_core_regs.column_channel[1] at -27.3 ps in signoff-clean-6, after
# +39 ps in the last round's repair). Cells on every path below the margin
# take the SLVT flavour of their own cell, which has the same footprint and
# pins, so no net is routed again. The database is written back only when a
# cell changed, and make then runs the final report and the GDS again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set script_dir [file dirname [info script]]

set swapped {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set copy [file join $::env(RESULTS_DIR) 6_1_fill_setup.odb]
  set list [file join $::env(RESULTS_DIR) setup_swap_$pass.txt]
  write_db $copy
  exec env SETUP_SWAP_ODB=$copy SETUP_SWAP_OUT=$list \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join $script_dir setup_paths.tcl] \
    > [file join $::env(LOG_DIR) 6_2_setup_paths_$pass.log] 2>@1
  file delete $copy
  set stream [open $list]
  set entries [lsearch -all -inline -not -exact [split [string trim [read $stream]] "\n"] ""]
  close $stream
  puts "setup_swap.tcl: pass $pass, [llength $entries] cells on paths below $::env(SETUP_SWAP_MARGIN) ps"

  set changed 0
  foreach entry $entries {
    lassign $entry name master endpoint slack
    regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem
    set new [$db findMaster ${stem}SL]
    set instance [$block findInst $name]
    if {$new eq "NULL" || $instance eq "NULL"} {
      error "setup_swap.tcl: no ${stem}SL or no instance $name"
    }
    $instance swapMaster $new
    lappend swapped $name
    incr changed
    puts "setup_swap.tcl:   $name $master to ${stem}SL ($endpoint $slack ps)"
  }
  if {$changed == 0} {
    break
  }
}

if {[llength $swapped] > 0} {
  write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
}
puts "setup_swap.tcl: done, [llength $swapped] cells took SLVT"
