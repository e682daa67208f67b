# Standard-cell power of one bench window

set check_name idle_power

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file normalize [info script]]]/own_setup.tcl

set database [own_input DATABASE $build_dir/place.odb]
set activity [own_input ACTIVITY ""]
set window $::env(WINDOW)
set scope $::env(ACTIVITY_SCOPE)

own_load $database $flow_dir/${design}_func.sdc

# Annotate the window's activity
puts "$check_name: $window activity from $activity, scope $scope"
read_saif -scope $scope $activity

# Put each dumped bit on the flop that holds it
# OpenSTA finds only the top level's nets in the flat database by their
# hierarchical names, so the flops are matched by the name of their register.
set handle [open [own_input FLAT_ACTIVITY ""]]
gets $handle duration
set bits [dict create]
while {[gets $handle line] >= 0} {
  dict set bits [lindex $line 0] [lrange $line 1 2]
}
close $handle
set core_clock [get_clocks core_clk]
set period [get_property $core_clock period]

# Set a flop's output activity from its dumped register bit
proc annotate_flop {register bit} {
  global bits period duration core_clock
  lassign [dict get $bits $bit] toggles high
  set activity [expr {double($toggles) * $period / $duration}]
  set duty [expr {double($high) / $duration}]
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    if {[string match *N [get_name $pin]]} {
      set_power_activity -pins $pin -activity $activity -duty [expr {1.0 - $duty}] -clock $core_clock
    } else {
      set_power_activity -pins $pin -activity $activity -duty $duty -clock $core_clock
    }
  }
}

set flops 0
set packed [dict create]
set missing {}
foreach register [sta::all_registers -cells] {
  set cell [get_name [get_lib_cells -of_objects $register]]
  if {[string match ICG* $cell] || $cell eq $sram_master} {
    continue
  }
  incr flops
  set name [string map {\\ "" . /} [get_full_name $register]]
  if {![regsub {_reg$} $name {} bit]} {
    lappend missing [get_full_name $register]
  } elseif {[dict exists $bits $bit]} {
    annotate_flop $register $bit
  } elseif {[regexp {^(.*)\[\d+\]\[\d+\]$} $bit -> base] || [regexp {^(.*)\[\d+\]$} $bit -> base]} {
    dict lappend packed $base $register
  } else {
    lappend missing [get_full_name $register]
  }
}

# Give each packed array flop its array's mean activity
set handle [open [own_input ARRAYS ""]]
while {[gets $handle line] >= 0} {
  dict set bits "[lindex $line 0] mean" [lrange $line 1 2]
}
close $handle
set averaged 0
dict for {base registers} $packed {
  foreach register $registers {
    if {[dict exists $bits "$base mean"]} {
      annotate_flop $register "$base mean"
      incr averaged
    } else {
      lappend missing [get_full_name $register]
    }
  }
}
puts "$check_name: $averaged flops of packed arrays take their array's mean activity"
set matched [expr {$flops - [llength $missing]}]
puts [format "$check_name: %d of %d flops take their activity from the dump" $matched $flops]
if {[llength $missing]} {
  puts "$check_name: not found, for example [join [lrange $missing 0 4] {, }]"
}
if {$matched < 0.95 * $flops} {
  own_fail "fewer than 95% of the flops matched a dumped register"
}

# Clock each inferred gate's output at the rate of its enable
# OpenSTA gives a clock gate's output the full clock rate unless told. The
# lane gates' outputs are top-level nets that the dump already covers.
set gates 0
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  set output [get_pins [get_full_name $gate]/GCLK]
  if {[lindex [get_property $output activity] 2] eq "saif"} {
    continue
  }
  set clocks [get_property [get_pins [get_full_name $gate]/CLK] clocks]
  if {[llength $clocks] != 1} {
    own_fail "clock gate [get_full_name $gate] has [llength $clocks] clocks"
  }
  set enabled [lindex [get_property [get_pins [get_full_name $gate]/ENA] activity] 1]
  set_power_activity -pins $output -activity [expr {2.0 * $enabled}] -duty [expr {0.5 * $enabled}] -clock $clocks
  incr gates
}
puts "$check_name: $gates inferred clock gates clocked at their enable's duty"
report_activity_annotation > [own_report_dir]/${window}_annotation.rpt
puts "$check_name: annotation summary in [own_report_dir]/${window}_annotation.rpt"

# Report power at SS, once as text and once for the driver
report_power -scene slow -digits 6 > [own_report_dir]/${window}_power.rpt
report_power -scene slow -digits 6 -format json > [own_report_dir]/${window}_power.json
puts "$check_name: $window power in [own_report_dir]/${window}_power.rpt"
puts "$check_name: PASS, $window power reported"
