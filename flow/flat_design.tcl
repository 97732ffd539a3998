# Flat view of one level for one corner and mode: netlists, SPEF and the level's SDC

set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(SDC_MODE)
if { $level ni {top channel} } {
  error "flat_design.tcl: unknown level $level"
}
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)

# Inputs
set inputs [list $::env(CHANNEL_NETLIST) $::env(CHANNEL_SPEF) $::env(CHANNEL_SDC)]
if { $level eq "top" } {
  lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) \
    $platform/lib/NLDM/fakeram7_64x21.lib
}
set missing {}
foreach path $inputs {
  if { ![file readable $path] } {
    lappend missing $path
  }
}
if { [llength $missing] } {
  error "flat_design.tcl: missing [join $missing {, }]"
}

# Libraries
set libraries [lsort [glob -nocomplain \
  $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL,R}VT_${process}_nldm_2\[12\]*.lib*]]
if { [llength $libraries] != 15 } {
  error "flat_design.tcl: expected 15 $process libraries, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}
if { $level eq "top" } {
  # The pulse SRAM has a typical view only; the SDC derates it by 10% each way
  read_liberty $platform/lib/NLDM/fakeram7_64x21.lib
}

# Netlists
# The top's netlist leaves cfr_channel as a black box. With the partition's
# netlist read beside it, link_design makes u_ch0 to u_ch3 hierarchical
# instances of one module, so every path runs through the partitions' cells.
if { $level eq "top" } {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(CHANNEL_NETLIST)
  link_design cfr_top
  set partitions {u_ch0 u_ch1 u_ch2 u_ch3}
  foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if { [llength $cell] != 1 || [get_property $cell ref_name] ne "cfr_channel" } {
      error "flat_design.tcl: no cfr_channel instance $partition in the top netlist"
    }
  }
} else {
  read_verilog $::env(CHANNEL_NETLIST)
  link_design cfr_channel
  set partitions {}
}

set unlinked {}
set leaves [sta::leaf_instance_iterator]
while { [$leaves has_next] } {
  set instance [$leaves next]
  if { [$instance liberty_cell] eq "NULL" } {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
$leaves finish
if { [llength $unlinked] } {
  error "flat_design.tcl: [llength $unlinked] instances without a library cell:\n  [join [lrange $unlinked 0 19] "\n  "]"
}

# Parasitics
if { $level eq "top" } {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(CHANNEL_SPEF)
  }
} else {
  read_spef $::env(CHANNEL_SPEF)
}

# Every driver with a load must be annotated. A driver without loads has no net
# in the extraction, so it is listed and passed.
set annotation [file join $::env(FLAT_OUT) annotation_${mode}_$corner.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set annotation_text [read $stream]
close $stream
set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation_text]
if { [llength $counts] != 4 } {
  error "flat_design.tcl: no driver counts in $annotation"
}
set unannotated {}
set loadless {}
foreach line [split $annotation_text "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    error "flat_design.tcl: unannotated driver $name not found"
  }
  set net [$pin net]
  if { $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1 } {
    lappend loadless $name
  } else {
    lappend unannotated $name
  }
}
if { [llength $loadless] } {
  puts "flat_design.tcl: [llength $loadless] unannotated drivers without loads (listed in $annotation)"
}
if { [llength $unannotated] } {
  error "flat_design.tcl: [llength $unannotated] unannotated drivers with loads:\n  [join [lrange $unannotated 0 19] "\n  "]"
}

# Constraints
# FLAT_IDEAL_CLOCKS is for placed databases only, which have no tree to propagate
set ::clock_tree_built [expr { ![info exists ::env(FLAT_IDEAL_CLOCKS)] || !$::env(FLAT_IDEAL_CLOCKS) }]
if { $level eq "top" } {
  read_sdc $::env(TOP_SDC)
} else {
  read_sdc $::env(CHANNEL_SDC)
}

# Scan enable in shift
# With SE held at 1, OpenSTA drops the ICGx1 arc that carries the rising clock
# edge, so no gated clock reaches its flops. The constant is moved from the
# scan_en port to the scan flops' SE pins and the clock gates' SE is left free.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]
  if { [llength $scan_flops] == 0 } {
    error "flat_design.tcl: no SDFH* scan flops to hold in shift"
  }
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  puts "flat_design.tcl: scan enable held at 1 on [llength $scan_flops] scan flops"
}

# Scan data into the partitions in func
# The top SDC's false path to u_ch*/scan_in ends on hierarchical pins, which
# are no endpoints in the flat netlist, so it is applied through them instead.
if { $level eq "top" && $mode eq "func" } {
  set scan_inputs [get_pins -quiet {u_ch*/scan_in[*]}]
  if { [llength $scan_inputs] == 0 } {
    error "flat_design.tcl: no u_ch*/scan_in pins to false-path in func"
  }
  set_false_path -through $scan_inputs
}

# Partition exceptions, once per instance
# The top's SDC sees each partition through its pins only. The partition's own
# clock crossing bounds and false paths are applied again here on every
# instance, with the instance's link clock and link reset. The top's bounds
# that end on a partition pin (u_ch*/rx_rst_n) are no endpoints in a flat
# netlist, so STA warns and drops them. The partition's bound from the port to
# its synchronizer covers the whole path instead.
if { $level eq "top" } {
  # Exceptions inside an "if {$mode eq ...}" block are taken in that mode only.
  # Any other block is not evaluated by this copy, so an exception in it fails.
  set source [open $::env(CHANNEL_SDC)]
  set exceptions {}
  set block_mode ""
  while { [gets $source line] >= 0 } {
    if { $block_mode eq "" && [regexp {^if \{\$mode eq "(\w+)"\} \{$} $line -> block_mode] } {
      continue
    }
    if { $block_mode ne "" && [regexp {^\}} $line] } {
      if { $line ne "\}" } {
        error "flat_design.tcl: mode block with another branch in $::env(CHANNEL_SDC): $line"
      }
      set block_mode ""
      continue
    }
    if { $block_mode ne "" && [regexp {\{\s*$} $line] } {
      error "flat_design.tcl: nested block in a mode block in $::env(CHANNEL_SDC): $line"
    }
    if { ![regexp {^\s*set_(max_delay|false_path)\y} $line] } {
      continue
    }
    if { [regexp {\\$} $line] } {
      error "flat_design.tcl: continued exception line in $::env(CHANNEL_SDC): $line"
    }
    if { $block_mode ne "" } {
      if { $block_mode eq $mode } {
        lappend exceptions [string trim $line]
      }
    } elseif { [regexp {^\s} $line] } {
      error "flat_design.tcl: exception inside a block in $::env(CHANNEL_SDC): $line"
    } else {
      lappend exceptions $line
    }
  }
  close $source
  if { $block_mode ne "" } {
    error "flat_design.tcl: unclosed mode block in $::env(CHANNEL_SDC)"
  }
  if { [llength $exceptions] == 0 } {
    error "flat_design.tcl: no exceptions in $::env(CHANNEL_SDC)"
  }
  foreach partition $partitions {
    set k [string index $partition end]
    foreach line $exceptions {
      set mapped [string map [list {get_clocks rxclk]} "get_clocks rxclk$k\]" \
        {get_ports rx_rst_n]} "get_ports rx${k}_rst_n\]"] $line]
      regsub -all {([ \{])\*u_} $mapped "\\1$partition/*u_" mapped
      foreach query [regexp -all -inline {\[get_\w+ [^\]]+\]} $mapped] {
        if { [string match {\[get_pins *} $query] && ![string match "*$partition/*" $query] } {
          error "flat_design.tcl: pin query outside $partition in: $mapped"
        }
        if { [llength [eval [string range $query 1 end-1]]] == 0 } {
          error "flat_design.tcl: $query matches nothing in: $mapped"
        }
      }
      eval $mapped
    }
  }
}
