# Spare cell map

set level $::env(LEVEL)
set build $::env(BUILD)/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/$stage.def"}]
set map_path [expr {[info exists ::env(MAP)] ? $::env(MAP) : "$build/spare_map.txt"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level.tcl
puts "Mapping the spare cells of $def"

# Read the views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
}
foreach block_master $block_masters {
  read_lef $::env(BUILD)/$block_master/views/$block_master.lef
}
read_def $def
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Count and print findings
# A finding whose key stands in signoff/pending is printed as listed and not counted.
source scripts/pending.tcl
set listed [read_pending signoff/pending]
set failures 0
set listed_misses 0
proc check {condition text {key ""}} {
  global failures listed listed_misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "  ok    $text"
  } elseif {$key ne "" && [dict exists $listed $key]} {
    puts "  miss  $text (listed as $key)"
    incr listed_misses
  } else {
    puts "  FAIL  $text"
    incr failures
  }
}

proc microns {value} {
  global units
  return [format %.2f [expr {$value / double($units)}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc is_tie {inst} {
  return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "open" : [$net getName]}]
}
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [is_tie [$driver getInst]]}]
}

# Trace a net back through buffers and inverters to its root, with the count of inversions
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}
proc buffer_root {net} {
  set inversions 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return [list $net [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Collect the spare cells by cluster
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend spares $cluster $inst
  }
}
puts "Clusters"
check {[dict size $spares] > 0} "[dict size $spares] spare clusters"

# Find the released reset behind the reset synchronizer
# Follow the synchronizer's outputs through buffers and up to four gates, and take the tree
# that resets the most flops.
set pending {}
foreach inst [$block getInsts] {
  if {[string match $spare_reset_sync.* [$inst getName]] && [is_flop $inst]} {
    lappend pending [[$inst findITerm Q] getNet] 0
  }
}
set tree_loads {}
set seen {}
while {[llength $pending]} {
  set next {}
  foreach {net depth} $pending {
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 4} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [$inst getName]]} {
          incr loads
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet] [expr {[is_buffer $inst] ? $depth : $depth + 1}]
        }
      }
    }
    if {$loads} {
      dict incr tree_loads [buffer_root $net] $loads
    }
  }
  set pending $next
}
set released ""
if {[dict size $tree_loads]} {
  set released [lindex [lsort -integer -stride 2 -index 1 -decreasing $tree_loads] 0]
  puts "  released reset [[lindex $released 0] getName] behind $spare_reset_sync resets [dict get $tree_loads $released] flops"
}
check {$released ne ""} "released reset found behind $spare_reset_sync"

# Trace a clock pin back to its port, noting any clock gate on the way
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    if {[regexp {lgcp} [[$inst getMaster] getName]]} {
      return [list gated [$inst getName]]
    }
    if {![is_buffer $inst]} {
      return [list logic [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list open pin]
}

# Judge each spare and write its row
set enable_net [[$block findBTerm $scan_enable] getNet]
set rows {}
set flop_count 0
set gate_count 0
set spare_area 0.0
set incomplete {}
set gated {}
set unreset {}
set unchained {}
set untied {}
set used 0
set used_flops 0
set free_area 0.0
set touched_clusters {}
set centres {}
foreach cluster [lsort -integer [dict keys $spares]] {
  set flops 0
  set gates 0
  set sum_x 0.0
  set sum_y 0.0
  set members [dict get $spares $cluster]
  foreach inst $members {
    set master [$inst getMaster]
    set name [$inst getName]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set clock -
    set reset -
    set state -
    set output -
    if {[is_tie $inst]} {
      set state tie
    } elseif {[is_flop $inst]} {
      incr flops
      incr flop_count
      set spare_area [expr {$spare_area + [master_area $master]}]
      set clock [net_name [$inst findITerm CLK]]
      set reset [net_name [$inst findITerm RESET_B]]
      set state [expr {[tied [[$inst findITerm D] getNet]] ? "tied" : "used"}]
      if {$state eq "used"} {
        set output [net_name [$inst findITerm Q]]
        incr used_flops
      }

      # Trace the clock to its port, and the reset to the released reset's root
      lassign [clock_source [$inst findITerm CLK]] kind source
      if {$kind ne "port" || $source ne $spare_clock} {
        lappend gated "$name ($kind $source)"
      }
      set reset_net [[$inst findITerm RESET_B] getNet]
      if {$released eq "" || $reset_net eq "NULL" || [buffer_root $reset_net] ne $released} {
        lappend unreset $name
      }

      # See the scan input driven and the scan enable behind the scan enable port
      set scan_net [[$inst findITerm SCD] getNet]
      set enable [[$inst findITerm SCE] getNet]
      set driven [expr {$scan_net ne "NULL" && ([driver_of $scan_net] ne "" || [llength [$scan_net getBTerms]])}]
      if {!$driven || $enable eq "NULL" || [lindex [buffer_root $enable] 0] ne $enable_net} {
        lappend unchained $name
      }
    } else {
      incr gates
      incr gate_count
      set spare_area [expr {$spare_area + [master_area $master]}]

      # Take a gate whose output drives a load as used, and hold every other to tied inputs
      set state tied
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          set state used
          set output [[$iterm getNet] getName]
        }
      }
      if {$state eq "tied"} {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {![tied [$iterm getNet]]} {
            lappend untied $name/[[$iterm getMTerm] getName]
          }
        }
      } else {
        incr used
      }
    }
    if {$state eq "tied"} {
      set free_area [expr {$free_area + [master_area $master]}]
    } elseif {$state eq "used"} {
      dict set touched_clusters $cluster 1
    }
    lassign [$inst getLocation] origin_x origin_y
    lappend rows [list $cluster $name [$master getName] [microns $origin_x] [microns $origin_y] $clock $reset $state $output]
  }
  if {$flops != $spare_flops || $gates != [llength $spare_gates]} {
    lappend incomplete "$cluster ($flops flops, $gates gates)"
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
check {[llength $incomplete] == 0} "every cluster holds $spare_flops flops and [llength $spare_gates] gates [lrange $incomplete 0 4]"
puts "  $flop_count flops, $gate_count gates, $used gates and $used_flops flops in use"

# Spare share of the cell area
puts "Area"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scale [expr {double($units) * $units}]
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
check {$share >= $spare_share_least} [format "spare flops and gates %.0f um2 of %.0f um2 of cells, %.2f%%, at least %.1f%%" \
  [expr {$spare_area / $scale}] [expr {$cell_area / $scale}] $share $spare_share_least]

# Distance from every flop to its nearest cluster
puts "Reach"
set farthest 0.0
set farthest_flop ""
set flop_total 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
  incr flop_total
  lassign [centre $inst] x y
  set distance Inf
  foreach item $centres {
    lassign $item cluster cx cy
    set distance [expr {min($distance, hypot($x - $cx, $y - $cy))}]
  }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_flop [$inst getName]
  }
}
check {$flop_total > 0 && $farthest <= $spare_reach * $units} \
  "farthest of $flop_total flops lies [microns $farthest] um from a cluster, at most $spare_reach ($farthest_flop)" \
  $level.spares.reach

# What is left for a later change
# Spares in use no longer count toward the share, and a cluster with any cell in use no
# longer counts toward the reach.
set free_share [expr {$cell_area > 0 ? 100.0 * $free_area / $cell_area : 0.0}]
set untouched_farthest 0.0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
  lassign [centre $inst] x y
  set distance Inf
  foreach item $centres {
    lassign $item cluster cx cy
    if {[dict exists $touched_clusters $cluster]} continue
    set distance [expr {min($distance, hypot($x - $cx, $y - $cy))}]
  }
  set untouched_farthest [expr {max($untouched_farthest, $distance)}]
}
puts [format "  left: %.0f um2 of unused spares, %.2f%% of the cell area; farthest flop %s um from one of %d untouched clusters" \
  [expr {$free_area / $scale}] $free_share [microns $untouched_farthest] [expr {[dict size $spares] - [dict size $touched_clusters]}]]

# Clocks, resets, chains and ties of the spares
puts "Connections"
check {[llength $gated] == 0} "spare flops clocked from $spare_clock without a clock gate [lrange $gated 0 4]"
check {[llength $unreset] == 0} "spare flops on the released reset [lrange $unreset 0 4]"
check {[llength $unchained] == 0} "spare flops on a scan chain and the scan enable [lrange $unchained 0 4]"
check {[llength $untied] == 0} "every input of an unused spare gate tied [lrange $untied 0 4]"

# Write the map
set file [open $map_path w]
puts $file "# Spare cells of $level in [file tail $def]"
puts $file [format "# %d clusters, %d flops, %d gates, %.2f%% of the cell area, farthest flop %s um from a cluster" \
  [dict size $spares] $flop_count $gate_count $share [microns $farthest]]
puts $file [format "# %d gates and %d flops in use, %.2f%% of the cell area left in unused spares, farthest flop %s um from an untouched cluster" \
  $used $used_flops $free_share [microns $untouched_farthest]]
puts $file [format "%-7s %-24s %-16s %10s %10s %-24s %-24s %-6s %s" cluster name cell x y clock reset state output]
foreach row $rows {
  puts $file [format "%-7s %-24s %-16s %10s %10s %-24s %-24s %-6s %s" {*}$row]
}
close $file
puts "Wrote [llength $rows] spare cells to $map_path"

# Verdict
if {$failures} {
  puts "SPARE MAP FAIL: $failures findings"
  exit 1
}
if {$listed_misses} {
  puts "SPARE MAP PASS with $listed_misses listed misses"
} else {
  puts "SPARE MAP PASS"
}
