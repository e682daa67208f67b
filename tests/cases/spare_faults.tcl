# Spare check faults

set database $::env(DATABASE)
set fault $::env(FAULT)
set output $::env(OUTPUT)

read_db $database
set block [ord::get_db_block]
set victim spare_grid_2_1_nand2x1_0
set inst [$block findInst $victim]
if {$inst eq "NULL"} {
  error "spare_faults: no $victim in $database"
}

# Make one fault
# The spares are held, so the hold is lifted for the change and set again.
$inst setDoNotTouch 0
foreach name {spare_grid_2_1_invx1_0 registers/revision/field_bit\\\[0\\\].tie_low registers/revision/field_bit\\\[0\\\].tie_high} {
  set other [$block findInst $name]
  if {$other ne "NULL"} {
    $other setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_grid_2_1_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
switch $fault {
  removed {
    odb::dbInst_destroy $inst
  }
  resized {
    $inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
  }
  threshold {
    $inst swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
  }
  rail {
    [$inst findITerm A] connect [$block findNet VSS]
  }
  loaded {
    set net [odb::dbNet_create $block spare_fault_load]
    [$inst findITerm Y] connect $net
    [[$block findInst spare_grid_2_1_invx1_0] findITerm A] connect $net
  }
  revision {
    set path registers/revision/field_bit\\\[0\\\]
    set low [$block findInst $path.tie_low]
    set high [$block findInst $path.tie_high]
    set net [[$low findITerm L] getNet]
    [$low findITerm L] disconnect
    [$high findITerm H] disconnect
    [$high findITerm H] connect $net
  }
  default {
    error "spare_faults: unknown fault $fault"
  }
}
foreach other [$block getInsts] {
  if {[string match spare_grid_2_1_* [$other getName]] && ![string match *flop* [$other getName]]} {
    $other setDoNotTouch 1
  }
  if {[string match registers/revision/* [$other getName]]} {
    $other setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_grid_2_1_* [$net getName]] && [$net getName] ne "spare_fault_load"} {
    $net setDoNotTouch 1
  }
}
write_db $output
puts "spare_faults: $fault written to $output"
