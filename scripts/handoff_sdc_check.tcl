# Hand-off constraints in a timing session

set level $::env(LEVEL)
set corner $::env(CORNER)
set folder $::env(FOLDER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Refuse constraints that read any file beside their own
foreach name {func.sdc shift.sdc ports.sdc} {
  set file [open $folder/$level/$name]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(.*)$} $line -> target] && ![string match {*info script*} $target]} {
      error "$level/$name reads another file: $line"
    }
  }
  if {[string first sdc.tcl $text] >= 0 || [string first at_mean_arrival $text] >= 0} {
    error "$level/$name still names the sign-off's constraint script"
  }
}
puts "$level: the hand-off constraints read no file outside their folder"

# Read this corner's cells, memories and slice view, then the hand-off netlist
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $platform/lib/${memory}_$memory_corner.lib
}
if {$level eq "tsn_tx"} {
  read_liberty $folder/tx_port/tx_port_$corner.lib
}
read_verilog $folder/$level/$level.v
link_design $level
read_spef $folder/$level/${level}_$corner.spef

# Read the functional constraints at this corner
set timing_corner $corner
read_sdc $folder/$level/func.sdc
set_propagated_clock [all_clocks]

# Report what they give
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "hand-off %s %s: func constraints loaded, worst setup slack %.3f ns, worst hold slack %.3f ns" \
  $level $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
