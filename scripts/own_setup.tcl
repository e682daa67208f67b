# Shared steps of the project's own checks

proc own_fail {message} {
  global check_name
  puts "$check_name: $message"
  puts "$check_name: FAIL"
  exit 1
}

# Take a file from the environment, or the default, and insist that it exists
proc own_input {variable default} {
  set path $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  }
  if {![file readable $path]} {
    own_fail "missing $variable file $path"
  }
  return $path
}

proc own_report_dir {} {
  global build_dir
  set directory $build_dir/own_checks
  if {[info exists ::env(OWN_DIR)] && $::env(OWN_DIR) ne ""} {
    set directory $::env(OWN_DIR)
  }
  file mkdir $directory
  return $directory
}

# Tell whether the clock tree is built and whether the nets are routed
proc own_clock_tree_built {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc own_routed {} {
  set checked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      return 1
    }
    if {[incr checked] > 200} {
      break
    }
  }
  return 0
}

# Read a database and a mode's constraints, then parasitics and clocks as far as the stage allows
proc own_load {database sdc} {
  global check_name platform_dir
  puts "$check_name: reading $database"
  read_db $database
  set_wire_models
  require_matches {
    read_sdc $sdc
  }
  if {[own_clock_tree_built]} {
    puts "$check_name: clock tree built, clocks propagated"
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    require_matches {
      read_sdc $sdc
    }
  } else {
    puts "$check_name: no clock tree yet, clocks ideal"
  }
  if {[own_routed]} {
    puts "$check_name: routed, extracting parasitics"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    # Pass the wires to the timer through a SPEF, one read per corner
    # The extraction alone leaves every net unannotated in this OpenROAD.
    set spef [own_report_dir]/[file rootname [file tail $database]].spef
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    report_parasitic_annotation
  } else {
    puts "$check_name: not routed, parasitics estimated from placement"
    estimate_parasitics -placement
  }
}

# Give the worst hold slack at FF between two register groups
proc own_hold_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay min -scenes fast \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    own_fail "no timed hold path from [get_full_name [lindex $from 0]] to [get_full_name [lindex $to 0]]"
  }
  return [get_property [lindex $paths 0] slack]
}
