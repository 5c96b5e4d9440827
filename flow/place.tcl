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

# Place for timing, twice
# A second timing-driven pass still moved the top's time registers 200 um toward their pins.
global_placement -timing_driven -routability_driven -density $place_density
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Add the spare cells
source flow/spares.tcl

# Stitch the chains and settle the cells around the spares, with the flops held
# The clusters are planned on the flops' places, and a further pass moved flops up to 230 um
# past their reach, so the flops stay where the plan saw them. A flop inside a cluster's box
# steps out of it by the shortest way first, or the cluster has no room.
source flow/stitch.tcl
set cluster_boxes {}
foreach region [$block getRegions] {
  if {[string match spare_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend cluster_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_names || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach cluster $cluster_boxes {
    lassign $cluster x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      set steps [list [list [expr {$x1 - [$box xMax]}] 0] [list [expr {$x2 - [$box xMin]}] 0] \
        [list 0 [expr {$y1 - [$box yMax]}]] [list 0 [expr {$y2 - [$box yMin]}]]]
      set steps [lsort -integer -index 0 [lmap step $steps {
        list [expr {abs([lindex $step 0]) + abs([lindex $step 1])}] {*}$step
      }]]
      lassign [lindex $steps 0] length dx dy
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      set box [$inst getBBox]
    }
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "Holding [llength $held] flops while the cells settle"
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Buffer the ports and repair slew and load with the test controls live
# Every input and output gets a buffer at its pin, so that the level above sees one known
# load and drive on each. Outputs get a strong one, since a slice output can drive more than
# a millimetre of the top's wire. The functional constraints hold scan_en and test_mode constant,
# and both commands leave constant nets alone, so the case analysis is lifted for them.
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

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
