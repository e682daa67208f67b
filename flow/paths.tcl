# Pollux-THP worst paths by class

source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl

set mode $::env(MODE)
set database $::env(DATABASE)
set stage [file rootname [file tail $database]]_$mode
read_db $database
set_wire_models

# Extract the routed wires and annotate both corners
# Nothing is saved from this session.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/paths_[file rootname [file tail $database]].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $mode
read_spef -corner slow $spef
read_spef -corner fast $spef

# Name a pin by its unit and register
# A path class is the pair of units that the path leaves and enters.
proc unit_of {pin} {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[string first / $name] < 0} {
    return port
  }
  return [lindex [split $name /.] 0]
}

# Report the worst paths of one check over every path group, one per endpoint
proc report_worst {check scene count} {
  global stage
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] $path]
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
    set path [lindex $entry 1]
    incr rank
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] > 0} {
        lappend cells [file dirname [get_full_name $pin]]
      }
    }
    set depth [expr {max([llength [lsort -unique $cells]] - 1, 0)}]
    puts [format "paths: %s %s %d: %+.1f ps, depth %d, %s to %s (%s to %s)" $stage $check $rank \
      [get_property $path slack] $depth [unit_of $start] [unit_of $end] \
      [string map {\\ ""} [get_full_name $start]] [string map {\\ ""} [get_full_name $end]]]
  }
}

report_worst setup slow 5
report_worst hold fast 3
