# ============================================================================
# write_netlist.tcl : gate-level netlist of a placed or routed database
# ============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Taps, fill and decaps have no signal pin, so they are left out of the
# netlist rather than given empty models.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Flops other than DFFHQN and SDFH would fall back to the kit's UDP model,
# which races at zero delay in Verilator.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] && ![regexp {^(DFFHQNx[1-3]|SDFHx[1-4]|DLLx[1-3]|ICGx)} $master]} {
    error "[$inst getName] is a $master, which has no model for the shift simulation"
  }
}

# A net named as an instance (the scan stitch names its crossing buffers
# and lockup latches after their outputs) is renamed in this session only,
# because Verilog keeps nets and instances in one name space.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set suffix 0
  while {[$block findNet ${name}_net$suffix] ne "NULL" || [$block findInst ${name}_net$suffix] ne "NULL"} {
    incr suffix
  }
  $net rename ${name}_net$suffix
  incr renamed
}

puts "Netlist: [$block getName], [llength [$block getInsts]] instances,\
      [llength $physical] physical-only masters left out, $renamed nets renamed"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
