# Block views for the level above

source flow/setup.tcl
read_db $build/final.odb

# Time the slice without port drivers
set ::block_view 1
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc

# Keep the test paths in the view
# The functional constraints hold scan_en and test_mode at 0, which would leave the scan
# outputs without arcs, and the top could then time no shift path through a slice.
unset_case_analysis [get_ports {scan_en test_mode}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write the outline and this corner's timing view
# The outline is the same at every corner, so only the slow session writes it.
file mkdir $build/views
if {$corner eq "slow"} {
  write_abstract_lef $build/views/$level.lef

  # Drop the obstruction on the strap layer
  # Every shape of the slice on that layer is one of its supply straps, which are pins, and
  # the top lays its own straps exactly over them.
  set file [open $build/views/$level.lef]
  set lines [split [read $file] \n]
  close $file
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
  set file [open $build/views/$level.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "Dropped [expr {[llength $lines] - [llength $kept]}] obstruction lines on $strap_layer"
}
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
