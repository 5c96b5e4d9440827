# Synthesis of one level

lassign $argv level out_dir
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
file mkdir $out_dir

# Read the slow corner, macros last, from the flow platform's copy of the kit as the sign-off does
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
  read_liberty $platform/lib/${memory}_slow_1p08V_125C.lib
}

# Read the layers and cell outlines for the wire estimate
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# Choose no cell that a later step places
# The layout flow swaps each plain flop for its scan twin after the floorplan, so no scan flop,
# latch or clock gate is chosen here. Three-state drivers, the bus holder and the antenna diode
# stay out too, and so does sg13g2_dfrbp_2, which the flow platform bars.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Keep registers by name
# The sign-off register check pairs every register of the text with one flop of the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the level's text
set sources [list rtl/tsn_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/tsn_pkg.sv"} {
    lappend sources $file
  }
}
if {$level eq "tsn_tx"} {
  read_rtl -top tsn_tx -blackbox tx_port {*}$sources
} else {
  read_rtl -top $level {*}$sources
}
link_design

# Constrain the functional mode
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Build and report
synthesize -effort medium
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_results
write_netlist $out_dir/synth.v
