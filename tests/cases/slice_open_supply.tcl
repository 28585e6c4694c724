# Damage: open supply pins

source flow/setup.tcl
read_db $::env(INPUT_DB)

# Open the VDD pin of the first tap cell and of the first SRAM
set opened 0
foreach pattern {TAPCELL* fakeram*} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      [$inst findITerm VDD] disconnect
      puts "damage: VDD of [$inst getName] opened"
      incr opened
      break
    }
  }
}
if {$opened != 2} {
  error "damage: found $opened of 2 cells to open"
}
write_db $::env(DAMAGED_DB)
