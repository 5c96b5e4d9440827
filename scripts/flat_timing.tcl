# Flat timing across the hierarchy

set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set figures_file $::env(FIGURES)
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints/tsn_tx"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set started [clock seconds]
puts "Flat timing of tsn_tx over its slices, $corner corner, $mode mode"

# Report progress with the time since the start
proc progress {text} {
  global started
  puts [format {[%4d s] %s} [expr {[clock seconds] - $started}] $text]
}

# Read the corner's cell and SRAM views
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $platform/lib/${memory}_$memory_corner.lib
}

# Link the top's routed netlist over the slice's
set slice_build [expr {[info exists ::env(SLICE)] ? $::env(SLICE) : "$build/tx_port"}]
read_verilog $build/tsn_tx/final.v
read_verilog $slice_build/final.v
link_design tsn_tx
set slices [lsort [lmap cell [get_cells -filter "ref_name == tx_port" u_port*] {get_full_name $cell}]]
if {$slices ne {u_port0 u_port1 u_port2 u_port3}} {
  error "expected the slice copies u_port0 to u_port3, found: $slices"
}
progress "Linked tsn_tx with slices $slices"

# Read the corner's parasitics of the top, then the slice's once for each copy
set extraction $corner
read_spef $build/tsn_tx/final_$extraction.spef
foreach slice $slices {
  read_spef -path $slice $slice_build/final_$extraction.spef
}
progress "Read the $extraction extraction of the top and of each copy"

# Read the mode's constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
progress "Read $constraints/$mode.sdc"

# Count drivers of loaded nets that have no parasitics
# Outputs that drive nothing, such as those of spare cells and unused SRAM bits, have none in
# the extraction, so only a driver whose net reaches a load counts as missing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    incr unannotated
    puts "No parasitics on the loaded net of $name"
  }
}
progress "Drivers of loaded nets without parasitics: $unannotated"

# Name the registers that the port budgets follow
foreach clock {core_clk reg_clk} {
  set reference [at_mean_arrival $clock]
  set pin [lindex $reference end]
  if {[llength $reference] > 2} {
    set pin [get_full_name $pin]
  }
  puts "Port budgets of $clock follow the clock arrival at $pin"
}

# Sum up the whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
progress [format "Setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns $hold_wns $hold_tns]

# List the failing endpoints
foreach {check delay} {setup max hold min} {
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  puts "Failing $check endpoints: [llength $failing]"
  foreach end $failing {
    puts [format "  %8.3f ns  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# Group the startpoints and endpoints by level
# Registers, latches, clock gates and SRAMs count as both, and the top's ports join the top.
set top_cells {}
set slice_cells {}
foreach slice $slices {
  dict set slice_cells $slice {}
}
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*" *]
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
foreach cell [concat [all_registers -cells] $clock_gates $memories] {
  set slice [lindex [split [get_full_name $cell] /] 0]
  if {[dict exists $slice_cells $slice]} {
    dict lappend slice_cells $slice $cell
  } else {
    lappend top_cells $cell
  }
}
set top_starts [concat $top_cells [all_inputs -no_clocks]]
set top_ends [concat $top_cells [all_outputs]]
set all_slice_cells [concat {*}[dict values $slice_cells]]

# Find the worst setup and hold path of one group, and print it in full
proc worst_paths {name from to} {
  global figures
  puts ""
  puts "Worst paths $name"
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend figures [list path $name $check none]
      progress "$name $check: no path"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend figures [list path $name $check [format %.3f $slack] $start $finish]
    progress [format "%s %s: %.3f ns from %s to %s" $name $check $slack $start $finish]
    report_checks -from $from -to $to -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -from $from -to $to -path_delay $delay -format full_clock_expanded -fields {capacitance slew fanout} -digits 3
  }
}

# Report the paths inside the top, across each slice boundary and inside each copy
set figures {}
worst_paths inside_top $top_starts $top_ends
worst_paths top_to_slice $top_starts $all_slice_cells
worst_paths slice_to_top $all_slice_cells $top_ends
foreach slice $slices {
  set others [concat {*}[dict values [dict remove $slice_cells $slice]]]
  worst_paths inside_$slice [dict get $slice_cells $slice] [dict get $slice_cells $slice]
  worst_paths ${slice}_to_other_slices [dict get $slice_cells $slice] $others
}

# Write the figures last, so that a session that stops early leaves none
set temporary $figures_file.part
set file [open $temporary w]
puts $file [list corner $corner]
puts $file [list mode $mode]
puts $file [list extraction $extraction]
puts $file [list constraints $constraints/$mode.sdc]
puts $file [list unannotated $unannotated]
puts $file [list setup_wns [format %.3f $setup_wns]]
puts $file [list setup_tns [format %.3f $setup_tns]]
puts $file [list hold_wns [format %.3f $hold_wns]]
puts $file [list hold_tns [format %.3f $hold_tns]]
foreach figure $figures {
  puts $file $figure
}
close $file
file rename -force $temporary $figures_file
progress "Wrote $figures_file"
