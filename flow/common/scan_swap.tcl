# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

# ASAP7's scan_replace crashes, so the flops are swapped here in the
# database, each DFFHQNx<n> for the SDFHx<n> of the same Vt and name.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages, named by the globs in SCAN_KEEP, stay off the chains
set keep {}
if {[info exists ::env(SCAN_KEEP)]} {
  set keep $::env(SCAN_KEEP)
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set kept 0
  foreach pattern $keep {
    if {[string match $pattern $name]} {
      set kept 1
    }
  }
  if {$kept} {
    incr plain
    continue
  }
  lappend flops [list $inst $name SDFHx${drive}_ASAP7_75t_$vt]
}

# SI takes the flop's own QN until the chains are stitched by location after
# global placement, which keeps the net local and needs no tie cell.
foreach flop $flops {
  lassign $flop inst name scan_name
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $output
}

puts "Scan swap: [llength $flops] flops replaced by SDFH, $plain kept plain"
