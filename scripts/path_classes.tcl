# Worst paths by class, for the run records
# Reads a database as the own checks do (its parasitics and clocks), and
# gives the worst setup slack at SS and hold slack at FF of each class of
# path that the plan budgets: the precoder's loop stages, its transposed
# chain and the chain's inputs, and the core reset's fan-out. The ports'
# worst paths are in make paths. It reports and does not judge: the
# sign-off's slack check does.

set check_name path_classes

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source $flow_dir/report.tcl
source [file dirname [file normalize [info script]]]/own_setup.tcl

set database [own_input DATABASE $build_dir/final.odb]
own_load $database [constraints_file func]

proc class_slack {name from to} {
  # Each search frees the paths of the one before, so read them at once
  set setup [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if {![llength $setup]} {
    own_fail "no timed setup path in class $name"
  }
  set path [lindex $setup 0]
  set setup_slack [get_property $path slack]
  set start [string map {\\ ""} [get_full_name [get_property $path startpoint]]]
  set end [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
  set hold [find_timing_paths -from $from -to $to -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
  if {![llength $hold]} {
    own_fail "no timed hold path in class $name"
  }
  set hold_slack [get_property [lindex $hold 0] slack]
  puts [format "path_classes: %-34s setup %7.1f ps at SS (%s to %s), hold %6.1f ps at FF" $name \
    $setup_slack $start $end $hold_slack]
}

set all_registers [all_registers]
foreach precoder [module_instances thp_precoder*] {
  set y_loop [get_cells $precoder/y_loop*_reg]
  set y_both [get_cells [list $precoder/y_loop*_reg $precoder/y_fanout*_reg]]
  set y_fanout [get_cells $precoder/y_fanout*_reg]
  set d_regs [get_cells [list $precoder/d_sum*_reg $precoder/d_carry*_reg]]
  set chain [get_cells $precoder/chain*_reg]
  set products [get_cells [list $precoder/product_sum*_reg $precoder/product_carry*_reg]]
  foreach group [list $y_loop $y_fanout $d_regs $chain $products] {
    if {![llength $group]} {
      own_fail "$precoder has no registers by the expected names"
    }
  }
  class_slack "$precoder T_1 loop" $y_loop $y_both
  class_slack "$precoder Y to D" $y_loop $d_regs
  class_slack "$precoder D to Y" $d_regs $y_both
  class_slack "$precoder chain to chain" $chain $chain
  class_slack "$precoder products to chain" $products $chain
  class_slack "$precoder Y fan-out to products" $y_fanout $products
}
set reset_sync [get_cells -quiet core_reset_sync/*_reg]
if {![llength $reset_sync]} {
  own_fail "no core reset synchronizer registers"
}
class_slack "core reset fan-out" $reset_sync $all_registers
puts "path_classes: PASS, every class timed"
