# Scan chain stitching by location

# Tell whether a flop's reset pin is driven by logic rather than tied
# Follow buffers and inverters back, since synthesis may buffer a tie of high fanout.
proc flop_has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver_inst ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set driver_inst [$driver getInst]
      }
    }
    if {$driver_inst eq ""} {
      return 1
    }
    set master [[$driver_inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_names [dict values $scan_masters]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return ""
}

# Group the scan flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_names} continue
  set clock [clock_port [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}
dict for {clock flops} $flops_by_clock {
  puts "Scan flops on $clock: [llength $flops]"
}

# Order flops in serpentine strips and cut chains
set strip [expr {round($scan_strip_height * $units)}]
set chains_by_clock {}
foreach {index clock} $scan_chains {
  dict lappend chains_by_clock $clock $index
}
set chain_members {}
dict for {clock indices} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flop is clocked from $clock"
  }
  set keyed {}
  foreach inst [dict get $flops_by_clock $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set count [llength $indices]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    set members [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    set index [lindex $indices $chain]

    # Start the chain at the end nearer its scan input
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set head [[lindex $members 0] getBBox]
    set tail [[lindex $members end] getBBox]
    set to_head [expr {abs([$head xMin] - [$pin xMin]) + abs([$head yMin] - [$pin yMin])}]
    set to_tail [expr {abs([$tail xMin] - [$pin xMin]) + abs([$tail yMin] - [$pin yMin])}]
    if {$to_tail < $to_head} {
      set members [lreverse $members]
    }

    # End the chain on a flop that the reset clears
    # A flop whose reset pin is tied holds an unknown state until it is clocked, and the scan
    # output would show it. A synchronizer's first stage never ends a chain either.
    set last [expr {[llength $members] - 1}]
    for {set candidate $last} {$candidate > 0} {incr candidate -1} {
      set flop [lindex $members $candidate]
      if {[flop_has_reset $flop] && ![string match $scan_tail_exclude [$flop getName]]} break
    }
    set members [concat [lreplace $members $candidate $candidate] [list [lindex $members $candidate]]]
    dict set chain_members $index $members
  }
}

# Give an output pin a net, making one if it has none
proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_[string tolower $pin]"]
    odb::dbITerm_connect $iterm $net
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
dict for {index members} $chain_members {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $members {
    odb::dbITerm_connect [$inst findITerm SCD] $previous
    set previous [output_net $block $inst Q]
  }

  # Move the scan output from its constant onto the last flop
  set old_net [$scan_out getNet]
  $scan_out disconnect
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach iterm [$old_net getITerms] {
    odb::dbITerm_disconnect $iterm
  }
  odb::dbNet_destroy $old_net
  foreach inst $drivers {
    remove_unloaded $inst
  }
  # Gate the scan output with the scan enable, and buffer it at the pin
  # In the functional mode the last flop may hold data that no reset clears, and the gate
  # keeps its unknown state and its toggling off the pin. Gate and buffer stand at the pin,
  # so that the flop's own net, which repair sees in the functional mode, takes the distance.
  set x [[$scan_out getBBox] xMin]
  set y [[$scan_out getBBox] yMin]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$index]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  odb::dbITerm_connect [$gate findITerm A] $previous
  odb::dbITerm_connect [$gate findITerm B] [[$block findBTerm $scan_enable] getNet]
  set gated [odb::dbNet_create $block scan_out_gated_$index]
  odb::dbITerm_connect [$gate findITerm X] $gated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  odb::dbITerm_connect [$buffer findITerm A] $gated
  set driven [odb::dbNet_create $block scan_out_driven_$index]
  odb::dbITerm_connect [$buffer findITerm X] $driven
  $scan_out connect $driven
  puts "Chain $index: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
