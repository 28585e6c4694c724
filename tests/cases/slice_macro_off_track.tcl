# Damage: SRAM off the M4 tracks

source flow/setup.tcl
read_db $::env(INPUT_DB)

# Lift the third SRAM by 10 nm, so that its M4 pins leave the tracks
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set inst [lindex [lsort -dictionary -index 0 $srams] 2 1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 10}]
$inst setPlacementStatus FIRM
puts "damage: [$inst getName] lifted by 10 nm"
write_db $::env(DAMAGED_DB)
