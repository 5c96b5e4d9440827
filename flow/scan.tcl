# Scan flop swap

source flow/setup.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_net [[$block findBTerm $scan_enable] getNet]

# Swap each plain flop for its scan twin
# Rebuild each flop under its own name and move its nets across, because the twin has two more
# pins. Its scan input stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} continue
  set scan_master [$db findMaster [dict get $scan_masters $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    odb::dbITerm_connect [$scan_inst findITerm $pin] $net
  }
  odb::dbITerm_connect [$scan_inst findITerm SCE] $enable_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Save the stage
write_db $build/scan.odb
write_def $build/scan.def
