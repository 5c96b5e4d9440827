# Placement

source flow/setup.tcl
read_db $build/grid.odb
read_sdc constraints/$level/func.sdc
schedule_memory_clocks
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers

# Keep each SRAM's capture registers at its data pins
# A band in front of the data outputs holds the wrapper's registers, so that no long wire
# lies between the slow read and its capture.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set depth [expr {round($capture_depth * $units)}]
set gap [expr {round($macro_halo * $units)}]
foreach memory [$block getInsts] {
  if {[[$memory getMaster] getName] ni $memory_masters} continue
  set name [$memory getName]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set x1 Inf
  set x2 -Inf
  set pin_y 0
  foreach iterm [$memory getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set pin_y [$box yMin]
    }
  }
  set outline [$memory getBBox]
  if {$pin_y < ([$outline yMin] + [$outline yMax]) / 2} {
    set y2 [expr {[$outline yMin] - $gap}]
    set y1 [expr {$y2 - $depth}]
  } else {
    set y1 [expr {[$outline yMax] + $gap}]
    set y2 [expr {$y1 + $depth}]
  }
  set region [odb::dbRegion_create $block capture_$wrapper]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($x1)}] $y1 [expr {int($x2)}] $y2
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $wrapper.* [$inst getName]] && [[$inst getMaster] getName] in [dict values $scan_masters]} {
      $region addInst $inst
      incr members
    }
  }
  puts "Holding $members capture registers of $wrapper in front of its pins"
}

# Place for timing
global_placement -timing_driven -routability_driven -density $place_density

# Add the spare cells
source flow/spares.tcl

# Stitch the chains and settle the cells
source flow/stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew and load with the test controls live
# Every input and output gets a buffer at its pin, so that the level above sees one known
# load and drive on each. The functional constraints hold scan_en and test_mode constant,
# and both commands leave constant nets alone, so the case analysis is lifted for them.
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports -inputs -outputs

# Keep the port buffers through later repair
# Setup repair takes out buffers that it finds on no failing path, which left six register
# port inputs of the top driving logic at their pins.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls

# Repair setup
repair_timing -setup
detailed_placement
check_placement

# Report the result
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Save the stage
write_db $build/placed.odb
write_def $build/placed.def
