# Timing and density report

source flow/setup.tcl
read_db $build/placed.odb
read_sdc constraints/$level/func.sdc
schedule_memory_clocks
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $build/timing.rpt w]

# Sum up this corner
with_output_to_variable wns {report_worst_slack -max -digits 3}
with_output_to_variable tns {report_tns -max -digits 3}
with_output_to_variable hold {report_worst_slack -min -digits 3}
puts $report "Level $level, func mode, $corner corner, placed, ideal clocks, 5% on-chip variation"
puts $report [string trim $wns]
puts $report [string trim $tns]
puts $report [string trim $hold]
puts $report ""

# Name the unit of a pin
# A cell of the level itself counts under the level's name, and a hardened block under its own.
proc unit_of {pin} {
  global level block
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set dot [string first . $inst]
  if {$dot >= 0} {
    return [string range $inst 0 [expr {$dot - 1}]]
  }
  return [expr {[[[$block findInst $inst] getMaster] isBlock] ? $inst : $level}]
}

# Endpoints near or past the limit by the units at both ends of their worst path
set near [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $report_slack]
set by_units {}
foreach end $near {
  set key "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {[dict exists $by_units $key]} {
    lassign [dict get $by_units $key] count worst
    dict set by_units $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set by_units $key [list 1 $slack]
  }
}
puts $report "Endpoints under $report_slack ns of slack by units, [llength $near] in all"
puts $report [format "%-40s %8s %10s" "from -> to" endpoints "worst ns"]
foreach {key figures} [lsort -stride 2 -index {1 1} -real $by_units] {
  puts $report [format "%-40s %8d %10.3f" $key {*}$figures]
}
puts $report ""

# Measure density by region
puts $report "Density by region (cell area over the area left by macros and blockages)"
puts $report [format "%-16s %12s %12s %8s" region "cells um2" "free um2" density]
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name box} $regions {
  set region [lmap value $box {expr {round($value * $units)}}]
  set free [overlap $region $region]
  foreach obstacle $obstacles {
    set free [expr {$free - [overlap $region $obstacle]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cells [expr {$cells + [overlap $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
  }
  set scale [expr {double($units) * $units}]
  puts $report [format "%-16s %12.0f %12.0f %7.1f%%" $name [expr {$cells / $scale}] [expr {$free / $scale}] [expr {100.0 * $cells / $free}]]
}
puts $report ""

# Print the worst paths
close $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full -fields {fanout} -digits 3 >> $build/timing.rpt
puts "Wrote $build/timing.rpt"
