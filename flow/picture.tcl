# Layout picture

set level $::env(LEVEL)
set build $::env(BUILD)/$level
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level.tcl

# Read the views and the stage
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memory_masters {
  read_lef $platform/lef/$memory.lef
}
foreach block $block_masters {
  read_lef $::env(BUILD)/$block/views/$block.lef
}
read_def $build/$stage.def

# Leave out the supply wires and pins, which would cover the cells
# Only this session's copy loses them, and the stage's files stay as they are.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Save the picture, wider for the top unless a width is given
set width [expr {[lindex $die_area 2] > 2 * [lindex $die_area 3] ? 2400 : 1200}]
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -resolution [expr {[lindex $die_area 2] / double($width)}] $build/$stage.png
