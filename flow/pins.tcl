# Pin placement

proc ports_with_prefix {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $args {
      if {[string match $prefix* $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc edge_span {edge from to} {
  global die_width die_height
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# Ingress streams and tap link on the west edge, centred on the band
# between the SRAM rows, lane 0 above the tap link and lane 1 below it
set_io_pin_constraint -pin_names [ports_with_prefix in0_] -region [edge_span left 0.58 0.86]
set_io_pin_constraint -pin_names [ports_with_prefix tap_] -region [edge_span left 0.42 0.58]
set_io_pin_constraint -pin_names [ports_with_prefix in1_] -region [edge_span left 0.14 0.42]

# Register port and its clock and reset over the register block
set_io_pin_constraint -pin_names [ports_with_prefix reg_] -region [edge_span top 0.78 0.98]

# Symbols on the east edge, lane 0 in the upper half
set_io_pin_constraint -pin_names [ports_with_prefix out0_] -region [edge_span right 0.55 0.95]
set_io_pin_constraint -pin_names [ports_with_prefix out1_] -region [edge_span right 0.05 0.45]

# Core clock, core reset and scan on the south edge
# The core clock enters below the channel between lane 1's banks 2 and 3,
# the channel nearest the die centre, where the lane clock gates stand.
set_io_pin_constraint -pin_names core_clk -region [edge_span bottom 0.445 0.455]
set_io_pin_constraint -pin_names [ports_with_prefix core_rst_n scan_] -region [edge_span bottom 0.70 0.98]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Stop if any port was left without a side
set loose {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "ports without a place: $loose"
}
