# SRAM placement

# Lay each lane's four banks in a row flush with its own edge
# Lane 0 runs along the north edge and lane 1 along the south edge. Bank 2p
# is mirrored and bank 2p+1 is not, so the pins of a pair face each other
# across a 15 um channel, and the two pairs stand back to back. The row
# starts 10 um in from the west edge, which leaves the ingress registers
# beside their pins.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel 15.0
set west_clearance 10.0
set row_left [expr {0.054 * ceil(($core_left + $west_clearance) / 0.054)}]

foreach entry [sram_instances] {
  lassign $entry inst lane bank
  set pair [expr {$bank / 2}]
  set x [expr {$row_left + $pair * (2 * $sram_width + $channel) \
    + ($bank % 2) * ($sram_width + $channel)}]
  if {$lane == 0} {
    set y [expr {$core_top - $sram_height}]
  } else {
    set y $core_bottom
  }
  set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "lane %d bank %d: %s at (%.3f, %.3f) %s" $lane $bank [$inst getName] $x $y $orientation]
}
