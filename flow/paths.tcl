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

# Report the worst paths through each cell of a list
# A metal stepping names the spare cells that it uses.
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
  set handle [open $::env(THROUGH)]
  set names {}
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $handle
  foreach name $names {
    set pin [get_pins $name/Y]
    if {![llength $pin]} {
      error "paths: no output pin Y on $name"
    }
    foreach check {setup hold} scene {slow fast} delay {max min} {
      set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $scene] 0]
      if {$path eq ""} {
        error "paths: no $check path through $name/Y"
      }
      puts [format "paths: %s through %s %s: %+.1f ps (%s to %s)" $stage $name $check [get_property $path slack] \
        [string map {\\ ""} [get_full_name [get_property $path startpoint]]] \
        [string map {\\ ""} [get_full_name [get_property $path endpoint]]]]
    }
  }
}
