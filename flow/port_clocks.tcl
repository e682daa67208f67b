# Block constraints without port conditions

# Read a mode's constraints and set its port delays, drivers and loads aside
# The committed port delays count from reference registers inside the block,
# which a timing model has not got. Each port's clock, load and case value
# are recorded in port_clocks, port_loads and port_cases instead, and the
# caller sets its own conditions.
proc read_core_constraints {sdc} {
  global port_clocks port_loads port_cases
  set port_clocks [dict create]
  set port_loads [dict create]
  set port_cases [dict create]
  set commands {set_input_delay set_output_delay set_driving_cell set_load set_case_analysis}
  foreach command $commands {
    rename ::$command ::held_$command
  }
  proc ::set_input_delay {args} {
    record_port_clock {*}$args
  }
  proc ::set_output_delay {args} {
    record_port_clock {*}$args
  }
  proc ::set_driving_cell {args} {}
  proc ::set_case_analysis {value objects} {
    global port_cases
    foreach port $objects {
      dict set port_cases [get_full_name $port] $value
    }
    held_set_case_analysis $value $objects
  }
  proc ::set_load {args} {
    global port_loads
    foreach value $args {
      if {[string is double -strict $value]} {
        break
      }
    }
    foreach port [lindex $args end] {
      dict set port_loads [get_full_name $port] $value
    }
  }

  set failed [catch {read_sdc $sdc} message]
  foreach command $commands {
    rename ::$command {}
    rename ::held_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# Hold the loads of a port at its case value, apart from clock gates
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every register behind a clock gate untimed in shift. The case
# analysis of such a port moves to the loads of its buffer tree, and the
# clock gates' SE pins stay free, which passes the clock as SE at 1 does.
proc free_clock_gates {} {
  global port_cases
  dict for {name value} $port_cases {
    if {$value ne "1"} {
      continue
    }
    set loads {}
    set gates 0
    set nets [get_nets $name]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match BUF* $master]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[string match ICG* $master]} {
          incr gates
        } else {
          lappend loads $pin
        }
      }
    }
    if {$gates == 0} {
      continue
    }
    unset_case_analysis [get_ports $name]
    set_case_analysis $value $loads
    puts "$name: held at $value on [llength $loads] loads, $gates clock gates left free"
  }
}

# Note the clock of a port delay
proc record_port_clock {args} {
  global port_clocks
  set clock [get_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
  foreach port [lindex $args end] {
    set name [get_full_name $port]
    if {[dict exists $port_clocks $name] && [dict get $port_clocks $name] ne $clock} {
      error "$name has delays against both [dict get $port_clocks $name] and $clock"
    }
    dict set port_clocks $name $clock
  }
}

# Give a port slack, or nothing where no check reaches the port
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}
