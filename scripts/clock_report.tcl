# Clock tree report

set level $::env(LEVEL)
set build $::env(BUILD)/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/$stage.def"}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/clock_report.txt"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level.tcl
puts "Measuring the clocks of $def at the slow corner"

# Read the slow corner's views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/${memory}_slow_1p08V_125C.lib
}
foreach block_master $block_masters {
  read_lef $::env(BUILD)/$block_master/views/$block_master.lef
  read_liberty $::env(BUILD)/$block_master/views/${block_master}_slow.lib
}
read_def $def

# Estimate the wires, or read extracted parasitics
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "extracted parasitics from [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Time against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# Sort the clock pins of one clock into registers, SRAMs and blocks
proc sinks {clock} {
  global memory_masters block_masters
  set groups [dict create registers {} memories {} blocks {}]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell_name in $memory_masters} {
      dict lappend groups memories $pin
    } elseif {$cell_name in $block_masters} {
      dict lappend groups blocks $pin
    } else {
      dict lappend groups registers $pin
    }
  }
  return $groups
}

# Read the late arrival of the rising edge at each pin, in ns
proc arrivals {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend times [list [get_full_name $pin] $time]
    }
  }
  return $times
}
proc summary {times} {
  set values [lmap item $times {lindex $item 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# Measure each clock
set failures 0
set lines {}
lappend lines "# Clock tree of $level in [file tail $def]"
lappend lines "# Slow corner, late arrival of the rising edge with the constraints' derates, $wires, in ns"
set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend clocks [get_full_name $clock]
  }
}
if {![llength $clocks]} {
  puts "  FAIL  the constraints define no clock"
  incr failures
}
foreach clock $clocks {
  set groups [sinks $clock]
  set registers [arrivals [dict get $groups registers]]
  set memories [arrivals [dict get $groups memories]]
  set blocks [arrivals [dict get $groups blocks]]
  puts "Clock $clock: [llength $registers] registers, [llength $memories] SRAM pins, [llength $blocks] block pins"
  if {![llength $registers]} {
    puts "  FAIL  no register sinks of $clock"
    incr failures
    continue
  }
  lappend lines ""
  lappend lines "Clock $clock"
  lappend lines [format "%-10s %6s %8s %8s %8s %8s" group pins min mean max skew]
  lassign [summary $registers] low mean high skew
  set register_mean $mean
  lappend lines [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" registers [llength $registers] $low $mean $high $skew]
  foreach {group times} [list SRAMs $memories blocks $blocks] {
    if {[llength $times]} {
      lassign [summary $times] low mean high skew
      lappend lines [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $low $mean $high $skew]
    }
  }

  # List the earliest and latest registers
  set ordered [lsort -real -index 1 $registers]
  lappend lines "Earliest register [lindex $ordered 0 0] at [format %.3f [lindex $ordered 0 1]]"
  lappend lines "Latest register [lindex $ordered end 0] at [format %.3f [lindex $ordered end 1]]"

  # Give each SRAM clock pin's advance on the mean register arrival
  foreach item [lsort -index 0 $memories] {
    lassign $item pin time
    lappend lines [format "SRAM %-24s at %.3f, %.3f ahead of the mean register arrival" $pin $time [expr {$register_mean - $time}]]
  }
  foreach item [lsort -index 0 $blocks] {
    lassign $item pin time
    lappend lines [format "Block %-23s at %.3f, %.3f ahead of the mean register arrival" $pin $time [expr {$register_mean - $time}]]
  }
}

# Write the report
set file [open $report_path w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "Wrote $report_path"

# Verdict
if {$failures} {
  puts "CLOCK REPORT FAIL: $failures findings"
  exit 1
}
puts "CLOCK REPORT PASS"
