# Port slice settings

# Libraries and cells kept out of repair
set memory_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_masters {}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# Floorplan outline
set die_area {0 0 1270 1150}
set core_area {0 0 1270 1150}

# Routing tracks: layer, x pitch, y pitch
# Give Metal1 to Metal5 the cells' own grid, 0.48 um across and 0.42 um up.
set tracks {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
}
set signal_layers Metal1-Metal5

# Macros: instance pattern, x, y, orientation
set macros {
  *u_fb_e.*    0.0   958.66  R0
  *u_fb_p.*    0.0   529.0   MX
  *u_desc.*    0.0   410.0   R0
  *u_gl_a.*    0.0   10.0    MX
  *u_gl_b.*    606.0 10.0    MX
}

# Keep-outs
# Rows stop 2 um short of every SRAM, and a gap under 15 um between two SRAMs, or between
# an SRAM and the die edge, is blocked, since cells there have no room for their wires.
set macro_halo 2.0
set channel_limit 15.0

# Pins: edge and stretch in um, then port patterns
set pin_regions {
  top:794-1270     {core_clk core_rst_n time_ns* rd_* csr_*}
  bottom:1203-1270 {gmii_* scan_* test_mode}
}
set pin_layers_horizontal {Metal3}
set pin_layers_vertical {Metal2 Metal4}

# Regions of the floorplan for density reports: name, box
set regions {
  band_m        {0 720.34 784.48 958.66}
  band_s        {0 128.78 1270 410}
  logic_column  {794 410 1270 1150}
  gmii_gap      {1203 0 1270 128.78}
}
set utilization_target 67.0
set utilization_tolerance 5.0

# Power grid
# Straps are symmetric about the slice's centre line, so the mirrored copies keep the top's
# strap pitch, and a power and a ground strap both cross the rows of the GMII gap.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 10.0
set strap_pitch 64.0
set strap_offset 27.0
set memory_strap_layer Metal5
set memory_strap_width 2.0
set memory_strap_pitch 20.0
set memory_strap_offset 5.0
set supply_pins {
  VDD      VDD power
  VSS      VSS ground
  VDD!     VDD power
  VDDARRAY! VDD power
  VSS!     VSS ground
}

# Scan: twin of each flop, enable, chains by clock, strip height in um for the chain order,
# and the synchronizer first stages, which never end a chain
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
}
set scan_strip_height 40.0
set scan_tail_exclude {*meta*}

# Clock schedule before the tree: SRAM clock pins ahead of the registers, in ns
set memory_clock_advance 0.5

# Placement density, and depth in um of the band that holds SRAM capture registers
set place_density 0.70
set capture_depth 12.0

# Reports: endpoints under this slack are listed by unit, in ns
set report_slack 0.8
