# Pollux-THP threshold swaps

source [file dirname [info script]]/setup.tcl

set handle [open $build_dir/eco_swaps.txt]
gets $handle base
load_stage $base
set block [ord::get_db_block]

# Swap each listed cell to its RVT master
set swaps 0
while {[gets $handle line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swaps
}
close $handle
puts "eco: $swaps cells swapped on the $base database"

check_placement -verbose
global_connect
check_supplies
save_stage eco
