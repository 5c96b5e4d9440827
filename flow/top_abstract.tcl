# Block views for chip integration

set level tsn_tx
set build $::env(BUILD)/$level
set corner $::env(CORNER)
set views $::env(VIEWS)
set slice_views $::env(SLICE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
file mkdir $views

# Read this corner's cells and slice view, then the routed top
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $slice_views/tx_port_$corner.lib
read_db $build/final.odb

# Copy the constraints without port drivers
# The model would count the clock port's driving cell into every arc, and the chip times its
# own drivers into the pins anyway.
set constraints [expr {[info exists ::env(WORK)] ? $::env(WORK) : $views}]/constraints_$corner
file mkdir $constraints
set dropped 0
foreach name {func.sdc ports.sdc} {
  set file [open constraints/$level/$name]
  set lines [split [read $file] \n]
  close $file
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  incr dropped [expr {[llength $lines] - [llength $kept]}]
  set file [open $constraints/$name w]
  puts -nonewline $file [join $kept \n]
  close $file
}
if {$dropped == 0} {
  error "no set_driving_cell line found in constraints/$level"
}

# Time the block in function with the test paths kept
# The functional constraints hold scan_en and test_mode at 0, which would leave the scan
# outputs without arcs.
set ::clock_tree_built 1
read_sdc $constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
read_spef $build/final_$corner.spef

# Write the outline in the slow session only
if {$corner eq "slow"} {
  write_abstract_lef $views/$level.lef
  set file [open $views/$level.lef]
  set lines [split [read $file] \n]
  close $file

  # Drop the obstruction on the strap layer
  # Every shape of the top on that layer is a supply strap, and so a pin already.
  set kept {}
  set in_obstruction 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set layer ""
    } elseif {$in_obstruction} {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
    }
    if {!$in_obstruction || $layer ne $strap_layer} {
      lappend kept $line
    }
  }
  puts "Dropped [expr {[llength $lines] - [llength $kept]}] obstruction lines on $strap_layer"

  # Collect the signal pins' shapes by layer, widened by the layer's spacing
  set tech [ord::get_db_tech]
  set pin_boxes {}
  set pin ""
  set layer ""
  foreach line $kept {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      continue
    } elseif {$pin ne "" && $layer ne $strap_layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      set spacing [expr {[[$tech findLayer $layer] getSpacing] / double([$tech getDbUnitsPerMicron])}]
      dict lappend pin_boxes $layer [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
        [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    }
  }

  # Open each pin and its spacing in the obstruction
  # A router outside the block reaches the pins off its own tracks, and the full obstruction
  # covered the pins' outer ends.
  proc cut_box {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      return [list $box]
    }
    set left [expr {max($x1, $hx1)}]
    set right [expr {min($x2, $hx2)}]
    set pieces {}
    foreach piece [list [list $x1 $y1 $left $y2] [list $right $y1 $x2 $y2] \
      [list $left $y1 $right [expr {max($y1, $hy1)}]] [list $left [expr {min($y2, $hy2)}] $right $y2]] {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        lappend pieces $piece
      }
    }
    return $pieces
  }
  set opened {}
  set in_obstruction 0
  set layer ""
  set cut 0
  foreach line $kept {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstruction && [dict exists $pin_boxes $layer] && \
      [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
      set boxes [list [list $x1 $y1 $x2 $y2]]
      foreach hole [dict get $pin_boxes $layer] {
        set boxes [concat {*}[lmap box $boxes {cut_box $box $hole}]]
      }
      if {$boxes ne [list [list $x1 $y1 $x2 $y2]]} {
        incr cut
      }
      foreach box $boxes {
        lappend opened [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
      }
      continue
    }
    lappend opened $line
  }
  set file [open $views/$level.lef w]
  puts -nonewline $file [join $opened \n]
  close $file
  puts "Opened the pins' own shapes in $cut obstruction rectangles"
}

# Write this corner's timing view
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# Set each clock's tree paths to the mean latency of its registers
# Port budgets count from that mean, so the chip's tree balances against it. Each table is
# moved until its entry at zero input slew equals the mean.
set latencies [dict create]
foreach clock {core_clk reg_clk} {
  dict set latencies $clock [mean_clock_arrival $clock]
}
set file [open $views/${level}_$corner.lib]
set lines [split [read $file] \n]
close $file
set pin ""
set in_tree_path 0
set moved [dict create]
set kept {}
foreach line $lines {
  regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
  if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    set in_tree_path [expr {[string match *_clock_tree_path $type] && [dict exists $latencies $pin]}]
  }
  if {$in_tree_path && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    set numbers [split $numbers ,]
    set shift [expr {[dict get $latencies $pin] - [lindex $numbers 0]}]
    set line $head[join [lmap number $numbers {format %.5f [expr {$number + $shift}]}] ,]$tail
    dict incr moved $pin
  }
  lappend kept $line
}
foreach clock [dict keys $latencies] {
  if {![dict exists $moved $clock] || [dict get $moved $clock] != 4} {
    error "expected 4 clock tree path tables of $clock in the view, found [expr {[dict exists $moved $clock] ? [dict get $moved $clock] : 0}]"
  }
}
set file [open $views/${level}_$corner.lib w]
puts -nonewline $file [join $kept \n]
close $file
dict for {clock latency} $latencies {
  puts [format "Clock tree paths of %s in the %s view set to the registers' mean latency, %.3f ns" $clock $corner $latency]
}
