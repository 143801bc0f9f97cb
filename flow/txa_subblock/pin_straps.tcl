# ============================================================================
# pin_straps.tcl : keep partition pins off the M5 supply straps
# ============================================================================

# The M5 straps run the height of the core, up to one row from the north
# and south edges. The pin placer does not see them, and with the core at
# the die's edges a pin on a strap was a short that also had no access from
# the top. Each strap, with the spacing of the layer on both sides, stays
# excluded on both edges.

set block   [ord::get_db_block]
set spacing 0.072
set edges   {}
set straps  {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set west [expr {[ord::dbu_to_microns [$box xMin]] - $spacing}]
      set east [expr {[ord::dbu_to_microns [$box xMax]] + $spacing}]
      lappend straps [list [$box xMin] [$box xMax]]
      lappend edges -exclude [format "top:%.3f-%.3f" $west $east] -exclude [format "bottom:%.3f-%.3f" $west $east]
    }
  }
}
if {[llength $straps] == 0} {
  error "no M5 supply strap found"
}

# Pins placed by the constraints already must lie between the straps
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    foreach box [$bpin getBoxes] {
      foreach strap $straps {
        lassign $strap west east
        if {[$box xMax] > $west - [ord::microns_to_dbu $spacing] && [$box xMin] < $east + [ord::microns_to_dbu $spacing]} {
          error "pin [$bterm getName] lies on an M5 strap"
        }
      }
    }
  }
}

set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $edges]
puts "Pin placement excludes [llength $straps] M5 straps on the north and south edges"
