# ============================================================================
# scan_swap.tcl  Every flop becomes its scan twin
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have only the
# QN output, so the function is unchanged. SE goes to scan_en. Until the
# chains are stitched, each SI reads the flop's own QN, which keeps every
# input driven without a tie cell.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
      error "scan_swap: [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFH$drive for $master_name"
  }

  set name   [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SE] connect $scan_net
  [$scan findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
