# Drivers near a slew limit after the last route, to SLVT
#
# A net that a round adds carries only its pins' load until the next round
# extracts it, so the last route can leave a slew over the limit, as it did at
# 333.3 ps against 320 (top-models-3). A second session extracts a copy of the
# routed database and lists the drivers near a limit. Each takes the SLVT
# flavour of its own cell, which has the same footprint and pins, so no net is
# routed again.
proc route_slews {pass} {
  set copy [file join $::env(RESULTS_DIR) 5_2_route_slews.odb]
  set list [file join $::env(RESULTS_DIR) route_slews_$pass.txt]
  set log [file join $::env(LOG_DIR) 5_3_route_slews_$pass.log]
  write_db $copy
  set status [catch {
    exec env ROUTE_SLEW_ODB=$copy ROUTE_SLEW_OUT=$list \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      [file join [file dirname $::slew_swap_script] route_slews.tcl] > $log 2>@1
  } message]
  file delete $copy
  if {$status} {
    puts "WARNING: slew_swap.tcl: the slew check of pass $pass failed ($message), see $log"
    return {}
  }
  set stream [open $list]
  set entries [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $entries ""]
}

set ::slew_swap_script [info script]
set db [ord::get_db]
set swapped {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set entries [route_slews $pass]
  puts "slew_swap.tcl: slew pass $pass, [llength $entries] pins near a limit"
  set changed 0
  foreach entry $entries {
    lassign $entry name master pin value limit
    puts "slew_swap.tcl:   $pin $value (limit $limit), driver $name $master"
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] || $name in $swapped} {
      continue
    }
    set new [$db findMaster ${stem}SL]
    set cell [get_cells -quiet $name]
    set instance [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
    if {$new eq "NULL" || $instance eq "NULL"} {
      puts "WARNING: slew_swap.tcl: no ${stem}SL or no instance $name"
      continue
    }
    $instance swapMaster $new
    lappend swapped $name
    incr changed
    puts "slew_swap.tcl:   $name to ${stem}SL"
  }
  if {$changed == 0} {
    break
  }
}
puts "slew_swap.tcl: [llength $swapped] drivers took SLVT after the last route"
