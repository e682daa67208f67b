# Standard-cell power of one bench window

set check_name idle_power

source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
source [file dirname [file normalize [info script]]]/own_setup.tcl

set database [own_input DATABASE $build_dir/final.odb]
set activity [own_input ACTIVITY ""]
set window $::env(WINDOW)
set scope $::env(ACTIVITY_SCOPE)
set scene $::env(POWER_SCENE)

# Read the routed layout with extracted parasitics and propagated clocks
own_load $database [constraints_file func]
if {![info exists ::clock_tree_built] || ![own_routed]} {
  own_fail "$database is not routed with a clock tree, so it is not the final layout"
}

# Hand the extracted parasitics to the timer through SPEF
# extract_parasitics leaves its result in the database, where this OpenROAD's
# timer does not find it (every driver stays unannotated), so the wire load
# would be missing from the switching power.
set spef [own_report_dir]/final.spef
write_spef $spef
read_spef $spef
report_parasitic_annotation > [own_report_dir]/${window}_parasitics.rpt
set handle [open [own_report_dir]/${window}_parasitics.rpt]
set parasitics [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> bare_drivers]} {
  own_fail "cannot read the parasitic annotation report"
}
set drivers [llength [get_pins -hierarchical * -filter "direction == output"]]
puts "$check_name: $bare_drivers of $drivers driver pins without parasitics"
if {$bare_drivers > 0.05 * $drivers} {
  own_fail "more than 5% of the drivers have no extracted parasitics"
}

# Spell instance names as the database does
# The clock tree builder names its buffers after nets and stores the slashes of
# those names escaped, which the netlist, and so the dump, leave out. The SAIF
# reader looks an instance up by the exact stored name.
set renames {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0} {
    lappend renames "\"[string map {\\ ""} $name]\"" "\"[string map {\\ \\\\} $name]\""
  }
}
set handle [open $activity]
set text [read $handle]
close $handle
set named [own_report_dir]/${window}_named.saif
set handle [open $named w]
puts -nonewline $handle [string map $renames $text]
close $handle
unset text
puts "$check_name: [expr {[llength $renames] / 2}] instance names with escaped slashes respelled in $named"

# Annotate the window's activity
puts "$check_name: $window activity from $named, scope $scope"
read_saif -scope $scope $named
report_activity_annotation -report_unannotated > [own_report_dir]/${window}_annotation.rpt
puts "$check_name: annotation report in [own_report_dir]/${window}_annotation.rpt"

# Count the standard-cell outputs that the dump covers
# The report escapes some characters that get_full_name leaves bare, so both
# are compared without backslashes.
set unannotated [dict create]
set handle [open [own_report_dir]/${window}_annotation.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated [string map {\\ ""} $pin] 1
  }
}
close $handle
set cells 0
set outputs 0
set missing {}
foreach cell [get_cells -hierarchical *] {
  set pins [get_pins -of_objects $cell]
  if {![llength $pins]} {
    continue
  }
  incr cells
  if {[get_property $cell ref_name] eq $sram_master} {
    continue
  }
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    incr outputs
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[dict exists $unannotated $name]} {
      lappend missing $name
    }
  }
}
set annotated [expr {$outputs - [llength $missing]}]
set percent [expr {100.0 * $annotated / max($outputs, 1)}]
puts [format "$check_name: %d of %d standard-cell outputs annotated from the dump (%.2f%%)" \
  $annotated $outputs $percent]
puts [format "FIGURE ${window}_annotated_pct %.2f" $percent]
if {[llength $missing]} {
  puts "$check_name: not in the dump, for example [join [lrange $missing 0 4] {, }]"
}

# Check that the netlist is the database's own
puts "$check_name: $cells connected cells in $database, $::env(NETLIST_CELLS) in the netlist"
if {$cells != $::env(NETLIST_CELLS)} {
  own_fail "the simulated netlist and $database hold different cells"
}
if {$outputs == 0 || $percent < 95.0} {
  own_fail "fewer than 95% of the standard-cell outputs are annotated"
}

# Report power, once as text and once for the driver
report_power -scene $scene -digits 6 > [own_report_dir]/${window}_power.rpt
report_power -scene $scene -digits 6 -format json > [own_report_dir]/${window}_power.json
puts "$check_name: $window power at scene $scene in [own_report_dir]/${window}_power.rpt"
puts "$check_name: PASS, $window power reported"
