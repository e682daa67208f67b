# Spare check faults in metal revision 1's database

set database $::env(DATABASE)
set fault $::env(FAULT)
set output $::env(OUTPUT)

read_db $database
set block [ord::get_db_block]

proc find_inst {name} {
  global database
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_faults: no $name in $database"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Lift the holds for the change, to be set again at the end
set held_insts {}
set held_nets {}
proc move_iterm {iterm net} {
  global held_insts held_nets
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
  foreach each [list [$iterm getNet] $net] {
    if {$each ne "NULL" && [$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend held_nets $each
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# Make one fault
switch $fault {
  unlisted {
    set spare [find_inst spare_tap_receiver_invx1_1]
    set signal [output_net [find_inst "tap_receiver/dropped_gray\\\[0\\\]_reg"]]
    move_iterm [$spare findITerm A] $signal
  }
  tied {
    # Put an input of the first listed spare in use back on a tie-low net of its island
    set spare "NULL"
    set handle [open $::env(SPARE_USED)]
    foreach line [split [read $handle] \n] {
      set name [string trim [regsub {#.*$} $line ""]]
      if {$name eq "" || $spare ne "NULL"} {
        continue
      }
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
            ![string match TIE* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
          set spare $inst
          set pin $iterm
        }
      }
    }
    close $handle
    if {$spare eq "NULL"} {
      error "spare_faults: no spare of $::env(SPARE_USED) is in use in $database"
    }
    regexp {^(spare_.+)_[a-z0-9]+_\d+$} [$spare getName] -> island
    set tie_net "NULL"
    foreach inst [$block getInsts] {
      if {[string match ${island}_tie_low_* [$inst getName]]} {
        set net [output_net $inst]
        if {$net ne "NULL" && ($tie_net eq "NULL" || [llength [$net getITerms]] < [llength [$tie_net getITerms]])} {
          set tie_net $net
        }
      }
    }
    if {$tie_net eq "NULL"} {
      error "spare_faults: no tie-low net in island $island"
    }
    move_iterm $pin $tie_net
    puts "spare_faults: [$spare getName]/[[$pin getMTerm] getName] tied to [$tie_net getName]"
  }
  revision {
    # Return bit 0's loads to the tie-low cell, whichever net the stepping gave them
    set path registers/revision/field_bit\\\[0\\\]
    set low [find_inst $path.tie_low]
    set high [find_inst $path.tie_high]
    set high_net [output_net $high]
    if {$high_net eq "NULL"} {
      error "spare_faults: revision bit 0's tie-high cell drives no net in $database"
    }
    set low_net [output_net $low]
    if {$low_net eq "NULL"} {
      set low_net [odb::dbNet_create $block spare_fault_revision_low]
      move_iterm [$low findITerm L] $low_net
    }
    set moved 0
    foreach load [$high_net getITerms] {
      if {[$load isInputSignal]} {
        move_iterm $load $low_net
        incr moved
      }
    }
    if {!$moved} {
      error "spare_faults: revision bit 0's tie-high cell has no load in $database"
    }
  }
  default {
    error "spare_faults: unknown fault $fault"
  }
}

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
write_db $output
puts "spare_faults: $fault written to $output"
