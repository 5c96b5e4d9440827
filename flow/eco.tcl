# Stepping B metal-only change

source flow/setup.tcl
read_db $::env(BASE_DB)
read_guides $::env(BASE_GUIDE)
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_max_transition $repair_slew [current_design]
set_corner_rc
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Index the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] {} name
    dict set registers $name $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the base layout"
  }
  return [dict get $registers $name]
}

# Take the net of a register's output
# A register that resets to 1 sits in a flop that resets to 0 and holds the complement, so its
# true value is found behind an inverter of its output.
set inverted_signals {}
proc register_q {name} {
  global inverted_signals
  set inst [register $name]
  set net [[$inst findITerm Q] getNet]
  if {[regexp {\$_DFFE?_[PN][PN]1} [$inst getName]]} {
    dict set inverted_signals $net 1
  }
  return $net
}

# Net helpers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# List the nets of a signal's buffer tree, each with its polarity
proc buffer_tree {net} {
  set tree {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    lappend tree $net $parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst] [expr {$parity ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
      }
    }
  }
  return $tree
}

# Find the distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [centre [[$iterm getInst] getBBox]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# Trace a net back through buffers and inverters to the signal that it copies
proc signal_root {net} {
  set parity 0
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![is_buffer $inst] || [[$inst findITerm A] getNet] eq "NULL"} break
    set parity [expr {$parity ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $parity]
}

# Relate two nets by their root: 0 the same signal, 1 its complement, -1 unrelated
# Synthesis and repair may feed two loads of one signal from sibling buffers or inverters, so
# neither net need lie in the other's tree.
proc relation {first second} {
  lassign [signal_root $first] first_root first_parity
  lassign [signal_root $second] second_root second_parity
  if {$first_root ne $second_root} {
    return -1
  }
  return [expr {$first_parity ^ $second_parity}]
}
proc same_signal {first second} {
  return [expr {[relation $first $second] == 0}]
}

# Choose the net of a signal's tree with the signal's true value nearest a point
proc tap {net x y} {
  global inverted_signals
  lassign [signal_root $net] root wanted
  set wanted [expr {$wanted ^ [dict exists $inverted_signals $net]}]
  set best ""
  set best_distance Inf
  foreach {candidate parity} [buffer_tree $root] {
    if {$parity != $wanted} continue
    set distance [net_distance $candidate $x $y]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of [$net getName] carries its true value"
  }
  return $best
}

# Collect the spare clusters and their free cells
# A spare is free while every input is tied and its output drives nothing.
proc is_tie_net {net} {
  set driver [driver_of $net]
  return [expr {$driver ne "" && [regexp {^sg13g2_tie(lo|hi)$} [[[$driver getInst] getMaster] getName]]}]
}
proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[is_flop $inst]} {
      if {$pin eq "D" && ($net eq "NULL" || ![is_tie_net $net])} {
        return 0
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
      return 0
    }
  }
  return 1
}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(flop\d+|[a-z0-9]+_\d+)$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster $inst
  }
}
proc free_cells {cluster kinds} {
  global clusters
  set chosen {}
  foreach kind $kinds {
    set found ""
    foreach inst [dict get $clusters $cluster] {
      if {$inst in $chosen || ![is_free $inst]} continue
      if {[regexp "^spare_${cluster}_${kind}_?\\d+\$" [$inst getName]]} {
        set found $inst
        break
      }
    }
    if {$found eq ""} {
      return ""
    }
    lappend chosen $found
  }
  return $chosen
}
proc cluster_centre {cluster} {
  global clusters
  set x 0
  set y 0
  set members [dict get $clusters $cluster]
  foreach inst $members {
    lassign [centre [$inst getBBox]] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# List the clusters within the spare reach of each flop
set flop_clusters {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
  lassign [centre [$inst getBBox]] x y
  set near {}
  foreach cluster [dict keys $clusters] {
    lassign [cluster_centre $cluster] cx cy
    if {hypot($x - $cx, $y - $cy) <= $spare_reach * $units} {
      lappend near $cluster
    }
  }
  lappend flop_clusters $near
}
set taken_clusters {}

# Check that every flop keeps an untouched cluster within reach
proc keeps_reach {cluster} {
  global flop_clusters taken_clusters
  set taken [concat $taken_clusters [list $cluster]]
  foreach near $flop_clusters {
    set kept 0
    foreach other $near {
      if {$other ni $taken} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      return 0
    }
  }
  return 1
}

# Take the cluster nearest the nets that a change reads and drives
# Each cluster that still holds the cells is scored by the summed distance to the nearest pin
# of every net that the change connects, and four times that distance for a net on a path with
# little slack. A cluster whose use would leave a flop without an untouched cluster within reach
# is passed over, so that a later stepping still finds spares near every register. Only where
# no cluster keeps the reach is the nearest taken.
proc nearest_cluster {kinds nets {critical {}}} {
  global clusters taken_clusters
  set best ""
  set best_cost Inf
  set nearest ""
  set nearest_cost Inf
  foreach cluster [lsort -integer [dict keys $clusters]] {
    set cells [free_cells $cluster $kinds]
    if {$cells eq ""} continue
    lassign [cluster_centre $cluster] x y
    set cost 0
    foreach net $nets {
      set cost [expr {$cost + [net_distance [tap $net $x $y] $x $y]}]
    }
    foreach net $critical {
      set cost [expr {$cost + 4 * [net_distance [tap $net $x $y] $x $y]}]
    }
    if {$cost < $nearest_cost} {
      set nearest $cluster
      set nearest_cost $cost
    }
    if {$cost < $best_cost && ($cluster in $taken_clusters || [keeps_reach $cluster])} {
      set best $cluster
      set best_cost $cost
    }
  }
  if {$nearest eq ""} {
    error "no spare cluster holds $kinds"
  }
  if {$best eq ""} {
    puts "No cluster with $kinds keeps every flop within reach of an untouched one, taking the nearest"
    set best $nearest
  } elseif {$best ne $nearest} {
    puts "Passing over cluster $nearest, which the reach of a later stepping needs"
  }
  if {$best ni $taken_clusters} {
    lappend taken_clusters $best
  }
  return $best
}

# Rewire one pin, and keep the nets whose wires must go
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ni $touched} {
    lappend touched $net
  }
}
proc rewire {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    odb::dbITerm_disconnect $iterm
  }
  odb::dbITerm_connect $iterm $net
  touch $net
}
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  touch $net
  return $net
}
set used {}
set exact_nets {}
set held_nets {}
proc use {inst role pins} {
  global used cluster_x cluster_y exact_nets held_nets
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_nets $old
    }
    if {[$iterm isOutputSignal] || $net in $exact_nets} {
      rewire $iterm $net
    } else {
      rewire $iterm [tap $net $cluster_x $cluster_y]
    }
  }
  lappend used [list $inst $role]
}

global_route -start_incremental

# Map the preemption permit's multiple-of-8 term
# The permit reaches only the decision register's preempt bit, so the term is ANDed in front
# of that flop, through a mux whose other data input stays tied low.
set preempt [register u_select.cmd_preempt]
set permit_next [[$preempt findITerm D] getNet]
lappend exact_nets $permit_next
set octets {}
foreach bit {0 1 2} {
  lappend octets [register_q u_mac.fragment_octets\[$bit\]]
}
set cluster [nearest_cluster {nor3 mux2} [concat $octets [list $permit_next]]]
lassign [cluster_centre $cluster] cluster_x cluster_y
lassign [free_cells $cluster {nor3 mux2}] aligned_gate permit_gate
puts "Mapping the preemption term onto cluster $cluster"
set aligned [new_net eco_preempt_octets_aligned]
set preempt_next [new_net eco_preempt_next]
use $aligned_gate "fragment octets a multiple of 8" [list A [lindex $octets 0] B [lindex $octets 1] C [lindex $octets 2] Y $aligned]
use $permit_gate "preempt decision ANDed with the multiple of 8" [list A1 $permit_next S $aligned X $preempt_next]
rewire [$preempt findITerm D] $preempt_next

# Find the write strobe and the read select of the port status register
# Each sticky bit loads from (sticky & ~(write & wdata)) | event, and reads back through a
# product with the register's read select. Bit 3 takes the write strobe and the read select
# that bits 0 to 2 share.
# Synthesis may build that next state from the same RTL in either of two forms, so both are
# accepted. The first gives the write strobe, the second its complement:
#   a21o (A1, A2 = sticky and keep, B1 = event), keep = nand2 (strobe, wdata)
#   nand2b (A_N = event, B = o21ai (A1, A2 = ~wdata and strobe_n, B1 = sticky))
proc gate_of {net} {
  if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} {
    return ""
  }
  return [$driver getInst]
}
proc cell_of {inst} {
  return [expr {$inst eq "" ? "no cell" : [[$inst getMaster] getName]}]
}
proc form_error {bit detail} {
  error "sticky bit $bit has neither known next-state form: $detail"
}
set strobes {}
set forms {}
set selects {}
set partners {}
foreach bit {0 1 2} {
  set flop [register u_csr.sticky\[$bit\]]
  set state [[$flop findITerm Q] getNet]
  set data [register_q u_csr.wdata_q\[$bit\]]
  set next_gate [gate_of [[$flop findITerm D] getNet]]
  set strobe ""
  switch -regexp -- [cell_of $next_gate] {
    {^sg13g2_a21o_\d$} {
      set keep ""
      foreach {pin other} {A1 A2 A2 A1} {
        if {[same_signal [[$next_gate findITerm $pin] getNet] $state]} {
          set keep [gate_of [[$next_gate findITerm $other] getNet]]
        }
      }
      if {![regexp {^sg13g2_nand2_\d$} [cell_of $keep]]} {
        form_error $bit "a21o without sticky and a nand2 in its product ([cell_of $keep])"
      }
      foreach {pin other} {A B B A} {
        if {[same_signal [[$keep findITerm $pin] getNet] $data]} {
          set strobe [[$keep findITerm $other] getNet]
        }
      }
      lappend forms a21o
    }
    {^sg13g2_nand2b_\d$} {
      set hold [gate_of [[$next_gate findITerm B] getNet]]
      if {![regexp {^sg13g2_o21ai_\d$} [cell_of $hold]] || ![same_signal [[$hold findITerm B1] getNet] $state]} {
        form_error $bit "nand2b without an o21ai of sticky on B ([cell_of $hold])"
      }
      foreach {pin other} {A1 A2 A2 A1} {
        if {[relation [[$hold findITerm $pin] getNet] $data] == 1} {
          set strobe [[$hold findITerm $other] getNet]
        }
      }
      lappend forms nand2b
    }
    default {
      form_error $bit "it loads through [cell_of $next_gate]"
    }
  }
  if {$strobe eq ""} {
    form_error $bit "no input of [lindex $forms end] form pairs with wdata_q\[$bit\]"
  }
  lappend strobes $strobe

  # Find the read product of the bit and the partner product in the same gate
  set found 0
  foreach {net parity} [buffer_tree $state] {
    if {$parity} continue
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [[$gate getMaster] getName] ne "sg13g2_a22oi_1"} continue
      set pins [input_nets $gate]
      set mine [string index [[$iterm getMTerm] getName] 0]
      set other [expr {$mine eq "A" ? "B" : "A"}]
      set select [dict get $pins [expr {[[$iterm getMTerm] getName] eq "${mine}1" ? "${mine}2" : "${mine}1"}]]
      lappend selects $select
      lappend partners [list [dict get $pins ${other}1] [dict get $pins ${other}2]]
      set found 1
    }
  }
  if {!$found} {
    error "no read product of sticky bit $bit"
  }
}
if {[llength [lsort -unique $forms]] != 1} {
  error "sticky bits mix the next-state forms: $forms"
}
set strobe [lindex $strobes 0]
set strobe_inverted [expr {[lindex $forms 0] eq "nand2b"}]
foreach other [lrange $strobes 1 end] {
  if {![same_signal $other $strobe]} {
    error "sticky bits do not share one write strobe: [lmap net $strobes {$net getName}]"
  }
}
set select [lindex $selects 0]
foreach other [lrange $selects 1 end] {
  if {![same_signal $other $select]} {
    error "sticky bits do not share one read select: [lmap net $selects {$net getName}]"
  }
}

# Find the read product that bit 3 joins
# Bits 0 to 2 share their read gate with a product of another register's bit and a select of
# its own, so bit 3 joins the gate that takes the same register's bit 3 with that select.
set partner_select ""
set partner_register ""
foreach pair [lindex $partners 0] {
  set driver [driver_of $pair]
  if {$driver ne "" && [regexp {^(.*)\[0\]\$} [string map {\\ ""} [[$driver getInst] getName]] -> base]} {
    set partner_register $base
  } else {
    set partner_select $pair
  }
}
if {$partner_register eq "" || $partner_select eq ""} {
  error "no partner register beside sticky bit 0: [lindex $partners 0]"
}
set partner_bit [register_q $partner_register\[3\]]
set read_gate ""
foreach {net parity} [buffer_tree $partner_bit] {
  if {$parity} continue
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] getName] ne "sg13g2_a22oi_1"} continue
    foreach input [dict values [input_nets $gate]] {
      if {[same_signal $input $partner_select]} {
        set read_gate $gate
      }
    }
  }
}
if {$read_gate eq ""} {
  error "no read gate of $partner_register\[3\] with the partner select"
}
set read_term [output_net $read_gate]
lappend exact_nets $read_term
puts "Status bit 3 joins [$read_gate getName], sticky bits in the [lindex $forms 0] form, write strobe[expr {$strobe_inverted ? " complement" : ""}] [$strobe getName], read select [$select getName]"

# Map the gate-close overrun flag
set gates [lmap bit {0 1 2 3} {register_q u_gate.gates_now\[$bit\]}]
set queue [lmap bit {0 1} {register_q u_csr.octet_queue\[$bit\]}]
set octet [register_q u_csr.octet_seen]
set clear_data [register_q u_csr.wdata_q\[3\]]
set read_loads [lmap iterm [$read_term getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set kinds {flop mux4 mux2 nand2 a21oi inv nand2 o21ai nor2}
if {$strobe_inverted} {
  lappend kinds nor2
}
# The status read leaves the read gate for the cluster and comes back, on the read path with the
# least slack, so its distance weighs most.
set cluster [nearest_cluster $kinds [concat $gates $queue [list $octet $clear_data $strobe $select]] [list $read_term]]
lassign [cluster_centre $cluster] cluster_x cluster_y
lassign [free_cells $cluster $kinds] flag open_gate set_gate keep_gate next_gate next_inverter read_gate_n read_and read_inverter \
  strobe_inverter
puts "Mapping the gate-close overrun flag onto cluster $cluster"

# Invert a complemented write strobe
# The clear of bit 3 needs the strobe itself, and the spare inverter already drives the next flag.
if {$strobe_inverted} {
  set strobe_true [new_net eco_status_write_strobe]
  use $strobe_inverter "write strobe from its complement" [list A $strobe B $strobe Y $strobe_true]
  set strobe $strobe_true
}
set flag_state [[$flag findITerm Q] getNet]
lappend exact_nets $flag_state
set gate_open [new_net eco_overrun_gate_open]
set flag_set [new_net eco_overrun_set]
set flag_keep [new_net eco_overrun_keep]
set flag_next_n [new_net eco_overrun_next_n]
set flag_next [new_net eco_overrun_next]
set read_n [new_net eco_status_overrun_read_n]
set term_n [new_net eco_status_term_n]
set term [new_net eco_status_term]
use $open_gate "gate state of the octet's queue" [list A0 [lindex $gates 0] A1 [lindex $gates 1] A2 [lindex $gates 2] \
  A3 [lindex $gates 3] S0 [lindex $queue 0] S1 [lindex $queue 1] X $gate_open]
use $set_gate "octet with its gate closed" [list A0 $octet S $gate_open X $flag_set]
use $keep_gate "no clear of bit 3" [list A $strobe B $clear_data Y $flag_keep]
use $next_gate "next flag, inverted" [list A1 $flag_state A2 $flag_keep B1 $flag_set Y $flag_next_n]
use $next_inverter "next flag" [list A $flag_next_n Y $flag_next]
use $flag "GATE_OVERRUN, PORT_STATUS bit 3" [list D $flag_next]
use $read_gate_n "bit 3 read product, inverted" [list A $select B $flag_state Y $read_n]
use $read_and "read term of bit 3 with the flag, inverted" [list A1 $read_n A2 $read_n B1 $read_term Y $term_n]
use $read_inverter "read term of bit 3 with the flag" [list A $term_n B $term_n Y $term]
foreach iterm $read_loads {
  if {[$iterm getInst] ne $read_and} {
    rewire $iterm $term
  }
}

# Keep the used spares and their ties out of any later repair
foreach item $used {
  set inst [lindex $item 0]
  if {![is_flop $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routing [llength $touched] touched nets"
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/antenna_route.rpt

# Fill as the route stage does
filler_placement $fill_cells
global_connect
check_placement

# Refuse a change of cells or places
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    lappend moved $name
  }
}
if {[llength [$block getInsts]] != $start_cells || [llength $moved]} {
  error "cells changed from [$start_cells] to [llength [$block getInsts]], moved or new: [lrange $moved 0 9]"
}

# Extract each corner as the route stage does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_nominal.spef
set file [open $build/final_nominal.spef]
set nominal [read $file]
close $file
foreach corner_name {slow fast typ} {
  set scale [dict get $capacitance_scale $corner_name]
  if {[regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled] != 1} {
    error "no capacitance unit of 1 PF in $build/final_nominal.spef"
  }
  set file [open $build/final_$corner_name.spef w]
  puts -nonewline $file $scaled
  close $file
}
foreach corner_name $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}] $build/final_$corner_name.spef
}

# Count what the router left
set violations [detailed_route_num_drvs]
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr open_nets
    puts "Unrouted net [$net getName]"
  }
}
puts "Router violations $violations, unrouted nets $open_nets"
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Write the spare use
set file [open $build/spare_use.txt w]
puts $file [format "%-24s %-16s %10s %10s %-28s %s" spare cell x y output use]
foreach item $used {
  lassign $item inst role
  lassign [$inst getLocation] x y
  set output [expr {[is_flop $inst] ? [[$inst findITerm Q] getNet] : [output_net $inst]}]
  puts $file [format "%-24s %-16s %10.2f %10.2f %-28s %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$output getName] $role]
}
close $file
puts "Used [llength $used] spare cells, listed in $build/spare_use.txt"

# Save the stage
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Refuse a layout that the open items do not cover
source scripts/pending.tcl
set listed [read_pending signoff/pending]
if {($violations > 0 || $open_nets > 0) && ![dict exists $listed $level.route]} {
  error "$violations router violations and $open_nets unrouted nets, not listed as $level.route"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {($setup < 0 || $hold < 0) && ![dict exists $listed $level.slack]} {
  error [format "setup %.3f ns and hold %.3f ns over the %s corners, not listed as %s.slack" $setup $hold [join $corners " and "] $level]
}
