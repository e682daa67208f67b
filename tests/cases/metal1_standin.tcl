# Stand-in for metal revision 1's database
# The netlist alone is changed, without wires, which is all that the spare
# check reads: the listed spares are connected in the tap receiver and
# REVISION bit 0 moves to its tie-high cell.

set database $::env(DATABASE)
set spares $::env(SPARES)
set output $::env(OUTPUT)
if {[file normalize $output] eq [file normalize $database]} {
  error "metal1_standin: would write over $database"
}

read_db $database
set block [ord::get_db_block]

# Read the list
set listed {}
set handle [open $spares]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line ne ""} {
    lappend listed $line
  }
}
close $handle
puts "metal1_standin: [llength $listed] spares listed in $spares"

# Lift the holds for the change, to be set again at the end
# The spares, their tie cells and tie nets are dont_touch, and odb refuses
# to connect a held instance.
set held_insts {}
set held_nets {}
proc lift_inst {inst} {
  global held_insts
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
}
proc lift_net {net} {
  global held_nets
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
proc inputs_of {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal1_standin: [$inst getName] has no output"
}
proc move_iterm {iterm net} {
  lift_inst [$iterm getInst]
  lift_net [$iterm getNet]
  lift_net $net
  $iterm disconnect
  $iterm connect $net
}

# Find the tap receiver's count registers
set signals {}
set targets {}
foreach inst [$block getInsts] {
  if {[regexp {^tap_receiver/(dropped|replaced)_gray\\?\[\d\\?\]_reg$} [$inst getName]]} {
    lappend signals [[output_of $inst] getNet]
    lappend targets [$inst findITerm D]
  }
}
if {[llength $signals] < 8} {
  error "metal1_standin: found [llength $signals] count registers in the tap receiver"
}
puts "metal1_standin: [llength $signals] count registers of the tap receiver give the signals"

# Group the spares by island
set islands [dict create]
foreach name $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(spare_.+)_[a-z0-9]+_\d+$} $name -> island]} {
    error "metal1_standin: no spare $name in $database"
  }
  dict lappend islands $island $inst
}

# Chain each island's spares and end the chain on a count register
# Each output gets a new net that loads the first input of the next spare,
# the last one a count register's D, whose old net is left with one load
# fewer. The other inputs take the count registers' outputs in turn.
set next_signal 0
set next_target 0
dict for {island insts} $islands {
  set previous ""
  foreach inst $insts {
    set inputs [inputs_of $inst]
    if {$previous ne ""} {
      set net [odb::dbNet_create $block metal1_[$previous getName]]
      move_iterm [output_of $previous] $net
      move_iterm [lindex $inputs 0] $net
      set inputs [lrange $inputs 1 end]
    }
    foreach iterm $inputs {
      move_iterm $iterm [lindex $signals [expr {$next_signal % [llength $signals]}]]
      incr next_signal
    }
    set previous $inst
  }
  set net [odb::dbNet_create $block metal1_[$previous getName]]
  move_iterm [output_of $previous] $net
  set target [lindex $targets $next_target]
  incr next_target
  move_iterm $target $net
  puts "metal1_standin: $island, [llength $insts] spares chained into [[$target getInst] getName]"
}

# Move REVISION bit 0 to its tie-high cell
set path registers/revision/field_bit\\\[0\\\]
set low [[output_of [$block findInst $path.tie_low]] getNet]
set high [[output_of [$block findInst $path.tie_high]] getNet]
foreach load [$low getITerms] {
  if {[$load isInputSignal]} {
    move_iterm $load $high
    puts "metal1_standin: [[$load getInst] getName]/[[$load getMTerm] getName] moved from [$low getName] to [$high getName]"
  }
}

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
write_db $output
puts "metal1_standin: written to $output"
