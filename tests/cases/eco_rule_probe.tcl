# ECO probe: what a new router session sees on a routed database
#
# Loads a routed database, changes nothing, and runs the detailed router's
# first two passes. With RULES=keep the clock nets keep the tree's
# non-default rules; with RULES=off they are taken off first. The ECO
# repair session starts from the same state, so every marker found here is
# one that it meets before any change of its own (run 12).
#   BUILD_DIR=<scratch folder> DATABASE=<route.odb> RULES=keep|off NUM_CORES=6 \
#     openroad -exit tests/cases/eco_rule_probe.tcl

source [file dirname [info script]]/../../flow/setup.tcl

set rules $::env(RULES)
if {$rules ni {keep off}} {
  error "eco rule probe: RULES must be keep or off, not $rules"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr rule_nets
    if {$rules eq "off"} {
      $net setNonDefaultRule NULL
    }
  }
}
puts "eco rule probe: $rule_nets nets with a non-default rule, rules $rules"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/eco_rule_probe_$rules.rpt -drc_report_iter_step 1 \
  -droute_end_iter 1 -verbose 1
puts "eco rule probe: [detailed_route_num_drvs] markers with rules $rules"
