# ============================================================================
# scan_stitch.tcl  Scan chains stitched by place
# ============================================================================

# Chains 0 to 14 take the clk_core flops and chain 15 the clk_ring flops, so
# no chain crosses a domain. The core flops are cut into vertical slabs of
# equal count, west to east, each chain running north up the west half of
# its slab and back south down the east half, so that both ends lie near
# the south edge. Chains invert at every stage, since SDFH has only QN.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        set next [[[$iterm getInst] findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|CKINV|INV)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  switch -- $root {
    clk_core { lappend core_flops [list $inst $x $y] }
    clk_ring { lappend ring_flops [list $inst $x $y] }
    default  { error "scan_stitch: [$inst getName] has no clock from a port ($root)" }
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Up one half of the set and down the other.
proc loop_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order [lmap entry [concat $west $east] { lindex $entry 0 }]

  # A chain must not end on a synchronizer's first stage, whose output
  # would reach a port after one flop of settling.
  set last [expr {[llength $order] - 1}]
  set keep $last
  while {$keep > 0 && [string match *sync_meta* [[lindex $order $keep] getName]]} {
    incr keep -1
  }
  if {$keep < $last} {
    set moved [lindex $order $keep]
    set order [lreplace $order $keep $keep]
    lappend order $moved
  }
  return $order
}

set core_chains 15
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [loop_order [lrange $by_x $first $last]]
}
lappend chains [loop_order $ring_flops]

# Chains go to the scan pins in the order of the pins along the edge.
set core_pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lassign [$bterm getFirstPinLocation] ok x y
  lappend core_pins [list $chain $x]
}
set pin_order [lmap entry [lsort -integer -index 1 $core_pins] { lindex $entry 0 }]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# The RTL ties each scan_out to 0. The tie cell goes once nothing else
# reads it.
proc free_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
  $bterm disconnect
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  free_output $scan_out
  $scan_out connect $net
  puts [format "scan_stitch: chain %2d, %5d flops, %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

for {set slab 0} {$slab < $core_chains} {incr slab} {
  stitch [lindex $pin_order $slab] [lindex $chains $slab]
}
stitch 15 [lindex $chains end]
