# Clock references of the hand-off constraints

set level $::env(LEVEL)
set build $::env(BUILD)/$level
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Read this corner's cells, memories and slice view, then the routed level
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memory_masters {
  read_liberty $platform/lib/${memory}_$memory_corner.lib
}
foreach block $block_masters {
  read_liberty $::env(SLICE_VIEWS)/${block}_$corner.lib
}
read_db $build/final.odb

# Time the routed level as sign-off does, one corner alone
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
read_spef $build/final_$corner.spef

# Find each clock's reference pin
# The budgets count from the register clock pin whose arrival lies nearest the tree's mean.
set file [open constraints/$level/ports.sdc]
set reference_clocks [regexp -all -inline {\[at_mean_arrival (\S+)\]} [read $file]]
close $file
if {![llength $reference_clocks]} {
  error "constraints/$level/ports.sdc names no clock arrival"
}
set file [open $::env(OUT) w]
foreach {call clock} $reference_clocks {
  set arrival [at_mean_arrival $clock]
  set at [lsearch -exact $arrival -reference_pin]
  if {$at < 0} {
    error "no reference pin found for $clock at the $corner corner"
  }
  set pin [get_full_name [lindex $arrival $at+1]]
  puts "$corner $clock $pin"
  puts $file "$corner $clock $pin"
}
close $file
