# ============================================================================
# check_placed_damage.tcl : damaged copy of a placed partition
# ============================================================================

read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]

switch -- $::env(DAMAGE) {
  sram_orientation {
    # Bank 0's buffer 0 turned R0 in place, pins facing away from its channel
    set inst [$block findInst {g_bank\[0\].u_bank.g_buffer\[0\].u_sram.u_macro}]
    set box  [$inst getBBox]
    set west [$box xMin]
    set south [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $west $south
    $inst setPlacementStatus FIRM
    puts "[$inst getName] [$inst getOrient] at [[$inst getBBox] xMin] [[$inst getBBox] yMin]"
  }
  pin_east {
    # wr_valid[0] moved from the north edge to the middle of the east edge
    set bterm [$block findBTerm {wr_valid[0]}]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set depth [$box getDY]
    odb::dbBPin_destroy $bpin

    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] $middle [$die xMax] [expr {$middle + $width}]
    $bpin setPlacementStatus PLACED
    puts "[$bterm getName] on [$layer getName] at the east edge, y $middle"
  }
  pin_on_strap {
    # wr_valid[0] moved onto the north end of the first M5 strap
    set strap ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "POWER" || $strap ne ""} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {$strap eq "" && ![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            set strap $box
          }
        }
      }
    }
    set bterm [$block findBTerm {wr_valid[0]}]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set depth [$box getDY]
    odb::dbBPin_destroy $bpin

    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$strap xMin] [expr {[$strap yMax] - $depth}] \
      [expr {[$strap xMin] + $width}] [$strap yMax]
    $bpin setPlacementStatus PLACED
    puts "[$bterm getName] on the north end of the M5 strap at x [$strap xMin]"
  }
  scan_in_to_d {
    # The first flop of chain 0 takes scan_in[0] on its D pin as well
    set port_net [[$block findBTerm {scan_in[0]}] getNet]
    set net      $port_net
    set flop     NULL
    for {set depth 0} {$depth < 8 && $flop eq "NULL" && $net ne "NULL"} {incr depth} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set flop [$iterm getInst]
        } else {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal]} {
              set next [$out getNet]
            }
          }
        }
      }
      set net $next
    }
    if {$flop eq "NULL"} {
      error "no SI pin found behind scan_in\[0\]"
    }
    set net $port_net
    set data [$flop findITerm D]
    $data disconnect
    $data connect $net
    puts "[$flop getName]/D on the net of scan_in\[0\]"
  }
  default {
    error "DAMAGE must be sram_orientation, pin_east, pin_on_strap or scan_in_to_d"
  }
}

write_db $::env(DAMAGE_OUT)
