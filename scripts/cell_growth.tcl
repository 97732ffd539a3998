# Cells of the top from synthesis to the final database, by cause (run in openroad)

set root [file dirname [file dirname [file normalize [info script]]]]
set results [file join $root build topflow results asap7 cfr_top base]
# GROWTH_SYNTH and GROWTH_ODB stand in for the netlist and database of record
set synth [expr { [info exists ::env(GROWTH_SYNTH)] ? $::env(GROWTH_SYNTH) : [file join $results 1_2_yosys.v] }]
set odb [expr { [info exists ::env(GROWTH_ODB)] ? $::env(GROWTH_ODB) : [file join $results 6_final.odb] }]
foreach path [list $synth $odb] {
  if { ![file readable $path] } {
    puts "cell_growth.tcl: missing $path"
    exit 1
  }
}
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]

# Synthesized cells
# One instance a line in the yosys netlist, escaped names ending in a space
set synthesized [dict create]
set macros 0
set stream [open $synth]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($} $line -> master name] } {
    continue
  }
  set found [$db findMaster $master]
  if { $found eq "NULL" } {
    puts "cell_growth.tcl: $master ($name) in $synth is not in the database's libraries"
    exit 1
  }
  if { [$found isBlock] } {
    incr macros
    continue
  }
  dict set synthesized [string trimleft $name \\] $master
}
close $stream
if { [dict size $synthesized] == 0 } {
  puts "cell_growth.tcl: no cells in $synth"
  exit 1
}

# Causes, in order of precedence, by instance name
set causes {
  {leaf split buffers (cts_post.tcl)} {^clkbuf_.*_part\d+$}
  {clock tree buffers} {^(clkbuf_|delaybuf_)}
  {clock tree dummy loads} {^clkload\d+$}
  {channel spine buffers (cts_pre.tcl)} {^spine_\d+_(lower|upper)_\d+$}
  {SRAM clock buffers (cts_post.tcl)} {^sram_clock_}
  {clock balance delay buffers (cts_post.tcl)} {^clock_delay_\d+$}
  {channel split buffers (channel_split.tcl)} {^channel_split_\d+$}
  {port buffers} {^(input|output)\d+$|^scan_(in|out)_\d+__buffer$}
  {scan enable tree (post_gpl.tcl)} {^scan_enable_\d+$}
  {design repair buffers (slew, capacitance, length)} {^(place|wire|load_slew|max_length|fanout)\d+$}
  {setup repair buffers and clones} {^(rebuffer|split|clone|gate_clone)\d+$}
  {hold buffers} {^hold\d+$}
}
set physical {
  {fill and decap} {^FILLER_}
  {end caps} {^PHY_EDGE_ROW_}
  {taps} {^TAP_TAPCELL_ROW_}
}

set counts [dict create]
set excluded [dict create]
set unclassified {}
set kept 0
set swapped 0
set resized 0
set placed 0
set names [dict create]
foreach inst [$block getInsts] {
  # The database escapes the brackets of flattened names, the netlist doesn't
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  dict set names $name 1
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    dict incr excluded macros
    continue
  }
  set cause ""
  foreach {label pattern} $physical {
    if { [regexp $pattern $name] } {
      set cause $label
    }
  }
  if { $cause ne "" } {
    dict incr excluded $cause
    continue
  }
  incr placed
  if { [regexp {^TIE(HI|LO)} $master] } {
    dict incr counts {tie cells}
    continue
  }
  if { [dict exists $synthesized $name] } {
    incr kept
    set original [dict get $synthesized $name]
    if { $original ne $master } {
      if { [string match DFFHQN* $original] && [string match SDFH* $master] } {
        incr swapped
      } else {
        incr resized
      }
    }
    continue
  }
  foreach {label pattern} $causes {
    if { [regexp $pattern $name] } {
      set cause $label
      break
    }
  }
  if { $cause eq "" } {
    lappend unclassified "$name ($master)"
    continue
  }
  dict incr counts $cause
}

# Removed synthesized cells, by master
set removed [dict create]
dict for {name master} $synthesized {
  if { ![dict exists $names $name] } {
    dict incr removed $master
  }
}
set removed_count [tcl::mathop::+ 0 {*}[dict values $removed]]

# Table
set row "%-52s %8s"
puts [format $row cause cells]
puts [format $row "synthesized standard cells ([file tail $synth])" [dict size $synthesized]]
puts [format $row "removed after synthesis" -$removed_count]
dict for {master count} $removed {
  puts [format $row "  $master" -$count]
}
set added 0
foreach label [concat [dict keys $causes] {{tie cells}}] {
  set count [expr { [dict exists $counts $label] ? [dict get $counts $label] : 0 }]
  incr added $count
  puts [format $row "+ $label" $count]
}
set total [expr { [dict size $synthesized] - $removed_count + $added }]
puts [format $row "placed standard cells ([file tail $odb])" $placed]
puts ""
puts "Kept from synthesis: $kept, of which $swapped are plain flops swapped for scan flops and $resized have another master (sizing or Vt)."
puts "Left out of the count: $macros macros in synthesis; in the database [join [lmap {label count} $excluded { string cat "$count $label" }] {, }]."

set failed 0
if { [llength $unclassified] } {
  puts "cell_growth.tcl: [llength $unclassified] cells of no known cause: [join [lrange $unclassified 0 19] {, }]"
  set failed 1
}
if { $kept + $added != $placed || $total != $placed } {
  puts "cell_growth.tcl: the causes add up to $total cells, the database has $placed"
  set failed 1
}
exit $failed
