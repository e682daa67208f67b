# Cell and macro outlines for the floorplan picture

read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(OUTPUT) w]

# Write the die, then one line per instance: box and owning unit
set die [$block getDieArea]
puts $handle "die [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box [$inst getBBox]
  set unit [lindex [split [$inst getName] /] 0]
  if {[$master isBlock]} {
    set unit sram
  }
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $handle
