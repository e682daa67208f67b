# ECO test case: a routed database that misses hold

# Swap the hold buffers of a routed database to SLVT, so that the paths
# that needed them miss hold at FF while every wire stays as routed. The
# masters share footprint and pins, so the database stays legal and routed.
# No parasitics are extracted here, because a database saved after
# extraction loses the router's patches.
#   BUILD_DIR=<folder holding route.odb> openroad -exit tests/cases/eco_hold_case.tcl

source [file dirname [info script]]/../../flow/setup.tcl

load_stage route
set block [ord::get_db_block]

# Swap each hold buffer to its SLVT master
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match hold* [$inst getName]] ||
      ![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL fast_name]} {
    continue
  }
  set fast [[ord::get_db] findMaster $fast_name]
  if {$fast eq "NULL"} {
    error "eco case: no master $fast_name"
  }
  $inst swapMaster $fast
  incr swapped
}
if {!$swapped} {
  error "eco case: no hold buffer found"
}
puts "eco case: $swapped hold buffers moved to SLVT"
save_stage route
