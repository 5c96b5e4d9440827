# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set flop_names [concat [dict keys $scan_masters] [dict values $scan_masters]]

# Find the root clock net and the scan enable
set clock_net [[$block findBTerm $spare_clock] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]

# Trace a net back through buffers and inverters to the net that its tree starts from
# The root comes with the count of inversions on the way, since the tree may hold inverter pairs.
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}
proc buffer_root {net} {
  set inversions 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return [list $net [expr {$inversions % 2}]]
    }
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the released reset behind the reset synchronizer
# Follow the synchronizer's outputs through buffers and up to four gates, and take the tree
# that resets the most flops.
set pending {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $spare_reset_sync.* $name] && [[$inst getMaster] getName] in $flop_names} {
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
      if {[[$inst getMaster] getName] in $flop_names} {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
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
if {![dict size $tree_loads]} {
  error "no flop reset found behind $spare_reset_sync"
}
lassign [lindex [lsort -integer -stride 2 -index 1 -decreasing $tree_loads] 0] reset_root reset_parity

# Take the leaves of the released reset's tree, each with the centre of its flops
set reset_leaves {}
set reset_count 0
set pending [list $reset_root 0]
while {[llength $pending]} {
  set pending [lassign $pending net parity]
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set inverted [string match sg13g2_inv* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$parity ^ $inverted}]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B" && $parity == $reset_parity} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
  }
  if {$loads} {
    lappend reset_leaves [list $net [expr {$x / $loads}] [expr {$y / $loads}]]
    incr reset_count $loads
  }
}
puts "Released reset [$reset_root getName] reaches $reset_count flops through [llength $reset_leaves] nets"

# Measure the cell area and a cluster's area
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set flop_master [$db findMaster $spare_flop]
set tie_master [$db findMaster $spare_tie]
set cluster_area [expr {$spare_flops * [master_area $flop_master]}]
foreach kind $spare_gates {
  set cluster_area [expr {$cluster_area + [master_area [$db findMaster sg13g2_${kind}_1]]}]
}
set needed [expr {int(ceil($spare_share / 100.0 * $cell_area / $cluster_area))}]
set scale [expr {double($units) * $units}]
puts [format "Cell area %.0f um2, cluster %.1f um2, %d clusters for %.1f%%" \
  [expr {$cell_area / $scale}] [expr {$cluster_area / $scale}] $needed $spare_share]

# Collect the rows and the areas that a cluster must keep clear of
set x_low Inf
set y_low Inf
set x_high -Inf
set y_high -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
set halo [expr {round($macro_halo * $units)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tell whether a cluster's box around a point stays on the rows and clear of obstacles
set half_box [expr {round($spare_box / 2 * $units)}]
proc box_clear {x y} {
  global half_box obstacles x_low y_low x_high y_high
  set x1 [expr {$x - $half_box}]
  set y1 [expr {$y - $half_box}]
  set x2 [expr {$x + $half_box}]
  set y2 [expr {$y + $half_box}]
  if {$x1 < $x_low || $y1 < $y_low || $x2 > $x_high || $y2 > $y_high} {
    return 0
  }
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {min($x2, $ox2) > max($x1, $ox1) && min($y2, $oy2) > max($y1, $oy1)} {
      return 0
    }
  }
  return 1
}

# Tell whether a point lies over a macro, its halo or a region
proc point_blocked {x y} {
  global obstacles
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$x > $ox1 && $x < $ox2 && $y > $oy1 && $y < $oy2} {
      return 1
    }
  }
  return 0
}

# Take the centre of every flop
# Global placement can leave a flop over a macro, where it can't stay. Such a flop is taken at
# the nearest free point, where legalization will put it, and planned from there.
set flops {}
set moved 0
set free_step [expr {round($spare_box / 5 * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $flop_names} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[point_blocked $x $y]} {
      set found ""
      for {set ring 1} {$found eq "" && $ring < 200} {incr ring} {
        set best Inf
        for {set i -$ring} {$i <= $ring} {incr i} {
          foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
            set px [expr {$x + $dx * $free_step}]
            set py [expr {$y + $dy * $free_step}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best && $px > $x_low && $px < $x_high && $py > $y_low && $py < $y_high \
              && ![point_blocked $px $py]} {
              set found [list $px $py]
              set best $distance
            }
          }
        }
      }
      if {$found eq ""} {
        error [format "no free point near the flop at %.1f %.1f um" [expr {$x / $units}] [expr {$y / $units}]]
      }
      lassign $found x y
      incr moved
    }
    lappend flops [list $x $y]
  }
}
puts "Took $moved flops that lie over a macro or region at the nearest free point"
if {![llength $flops]} {
  error "no flop is placed"
}

# Find a clear point near a place, searching square rings on a lattice of a tenth of the box
set step [expr {max(1, $half_box / 5)}]
proc nearest_clear {x y limit} {
  global step
  if {[box_clear $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring * $step <= $limit} {incr ring} {
    set offsets {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      lappend offsets [list $i -$ring] [list $i $ring]
      if {abs($i) < $ring} {
        lappend offsets [list -$ring $i] [list $ring $i]
      }
    }
    set found ""
    set found_distance Inf
    foreach offset $offsets {
      lassign $offset i j
      set distance [expr {hypot($i, $j) * $step}]
      if {$distance < $found_distance && $distance <= $limit} {
        set px [expr {$x + $i * $step}]
        set py [expr {$y + $j * $step}]
        if {[box_clear $px $py]} {
          set found [list $px $py]
          set found_distance $distance
        }
      }
    }
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Anchor a cluster near the flop closest to each grid centre
# Each grid cell that holds flops gets one cluster, at the clear point nearest that flop. The
# pitch starts at its largest and shrinks until the clusters give the share of the cell area.
set reach [expr {($spare_reach - $spare_box / sqrt(2)) * $units}]
set pitch [expr {$spare_pitch * $units}]
while 1 {
  set columns [expr {max(1, round(($x_high - $x_low) / $pitch))}]
  set rows [expr {max(1, round(($y_high - $y_low) / $pitch))}]
  set pitch_x [expr {double($x_high - $x_low) / $columns}]
  set pitch_y [expr {double($y_high - $y_low) / $rows}]
  set central {}
  foreach flop $flops {
    lassign $flop x y
    set i [expr {int(($x - $x_low) / $pitch_x)}]
    set j [expr {int(($y - $y_low) / $pitch_y)}]
    set distance [expr {hypot($x - $x_low - ($i + 0.5) * $pitch_x, $y - $y_low - ($j + 0.5) * $pitch_y)}]
    if {![dict exists $central $j,$i] || [lindex [dict get $central $j,$i] 0] > $distance} {
      dict set central $j,$i [list $distance $x $y]
    }
  }
  if {[dict size $central] >= $needed} break
  set pitch [expr {0.95 * $pitch}]
}
set anchors {}
foreach cell [lsort -dictionary [dict keys $central]] {
  lassign [dict get $central $cell] distance x y
  set anchor [nearest_clear $x $y $reach]
  if {$anchor ne ""} {
    lappend anchors $anchor
  }
}
puts [format "Grid of %d by %d at %.1f by %.1f um holds %d clusters" $columns $rows \
  [expr {$pitch_x / $units}] [expr {$pitch_y / $units}] [llength $anchors]]

# Add clusters until every flop lies within reach
# Plan to the reach less the box's half diagonal, since the cells spread over the box.
set nearest {}
foreach flop $flops {
  lassign $flop x y
  set distance Inf
  foreach anchor $anchors {
    lassign $anchor ax ay
    set distance [expr {min($distance, hypot($x - $ax, $y - $ay))}]
  }
  lappend nearest $distance
}
while 1 {
  set uncovered [lsearch -exact [lmap distance $nearest {expr {$distance > $reach}}] 1]
  if {$uncovered < 0} break
  lassign [lindex $flops $uncovered] ux uy
  set anchor [nearest_clear $ux $uy $reach]
  if {$anchor eq ""} {
    error [format "no clear place for a spare cluster within reach of the flop at %.1f %.1f um" \
      [expr {$ux / $units}] [expr {$uy / $units}]]
  }
  lappend anchors $anchor
  lassign $anchor ax ay
  set index 0
  foreach flop $flops {
    lassign $flop x y
    lset nearest $index [expr {min([lindex $nearest $index], hypot($x - $ax, $y - $ay))}]
    incr index
  }
  puts [format "Added a cluster at %.1f %.1f um to reach the flop at %.1f %.1f um" \
    [expr {$ax / $units}] [expr {$ay / $units}] [expr {$ux / $units}] [expr {$uy / $units}]]
}

# Make one spare cell at a point
proc spare_cell {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Tie a list of input pins, a tie cell for each group within the fanout limit
proc tie_pins {prefix iterms x y} {
  global block tie_master spare_tie_fanout
  set ties {}
  for {set start 0} {$start < [llength $iterms]} {incr start $spare_tie_fanout} {
    set tie [spare_cell $tie_master ${prefix}_tie[llength $ties] $x $y]
    set net [odb::dbNet_create $block [$tie getName]_low]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbITerm_connect $iterm $net
      }
    }
    foreach iterm [lrange $iterms $start [expr {$start + $spare_tie_fanout - 1}]] {
      odb::dbITerm_connect $iterm $net
    }
    lappend ties $tie
  }
  return $ties
}

# Build each cluster in a region of its own
set flop_count 0
set gate_count 0
set spare_area 0.0
set cluster 0
foreach anchor $anchors {
  lassign $anchor x y
  set prefix spare_$cluster

  # Take the reset from the leaf of its tree nearest the cluster
  set leaf ""
  set leaf_distance Inf
  foreach candidate $reset_leaves {
    lassign $candidate net lx ly
    set distance [expr {hypot($lx - $x, $ly - $y)}]
    if {$distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }

  # Make the flops on the root clock net, the reset leaf and the scan enable
  # The tree builder moves their clock pins onto ungated leaves, and stitching puts them on a chain.
  set flops_made {}
  set flop_pins {}
  for {set index 0} {$index < $spare_flops} {incr index} {
    set flop [spare_cell $flop_master ${prefix}_flop$index $x $y]
    odb::dbITerm_connect [$flop findITerm CLK] $clock_net
    odb::dbITerm_connect [$flop findITerm RESET_B] $leaf
    odb::dbITerm_connect [$flop findITerm SCE] $enable_net
    lappend flop_pins [$flop findITerm D]
    lappend flops_made $flop
    incr flop_count
    set spare_area [expr {$spare_area + [master_area $flop_master]}]
  }

  # Make the gates
  set gates {}
  set gate_pins {}
  set kinds {}
  foreach kind $spare_gates {
    set master [$db findMaster sg13g2_${kind}_1]
    set gate [spare_cell $master ${prefix}_${kind}_[llength [lsearch -all $kinds $kind]] $x $y]
    lappend kinds $kind
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gate_pins $iterm
      }
    }
    lappend gates $gate
    incr gate_count
    set spare_area [expr {$spare_area + [master_area $master]}]
  }

  # Tie the inputs, and keep gates and ties from repair
  # The flops stay free, since the tree builder stops at a flop that it may not touch.
  set ties [concat [tie_pins ${prefix}_flop $flop_pins $x $y] [tie_pins ${prefix}_gate $gate_pins $x $y]]
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }

  # Hold the cluster in its box
  set region [odb::dbRegion_create $block $prefix]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x - $half_box}] [expr {$y - $half_box}] \
    [expr {$x + $half_box}] [expr {$y + $half_box}]
  foreach inst [concat $flops_made $gates $ties] {
    $region addInst $inst
  }
  incr cluster
}

# Connect the supplies of the new cells
global_connect

# Report the spares
puts [format "Made %d spare clusters: %d flops and %d gates, %.0f um2, %.2f%% of the cell area" \
  $cluster $flop_count $gate_count [expr {$spare_area / $scale}] [expr {100.0 * $spare_area / $cell_area}]]
