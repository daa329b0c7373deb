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
# Reset flops
# ----------------------------------------------------------------------------

# The nets that carry a domain's synchronous reset, from the last
# synchronizer stage through buffers and inverters.
proc reset_nets {root} {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  if {$inst eq "NULL"} { error "scan_stitch: no reset register $root" }
  set pending [list [[$inst findITerm QN] getNet]]
  set nets [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# A flop whose D gate reads the reset directly is taken as one that the
# reset sets. Deeper in the cone the reset can be a load enable alone, as
# in the crossing words, which stay unknown after reset. The four-state
# check of the netlist confirms the choice.
proc is_reset_flop {inst nets} {
  set frontier [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 1} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $nets [$net getName]]} { return 1 }
      set output [$net getFirstOutput]
      if {$output eq "NULL" || $output eq ""} continue
      set driver [$output getInst]
      if {[[$driver getMaster] isSequential]} continue
      foreach input [$driver getITerms] {
        if {![$input isOutputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  foreach net $frontier {
    if {$net ne "NULL" && [dict exists $nets [$net getName]]} { return 1 }
  }
  return 0
}

set core_reset_nets [reset_nets {u_rst_core.stage3$_DFF_P_}]
set ring_reset_nets [reset_nets {u_rst_ring.stage3$_DFF_P_}]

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

# The last flop drives scan_out in functional mode too, so it must be one
# that the reset sets: a datapath flop there leaves scan_out unknown after
# reset in four-state simulation. It is the latest such flop of the chain,
# or, where the chain's slab holds none, the nearest one of another chain.
proc end_on_reset_flop {chains index reset_flops peers} {
  set order [lindex $chains $index]
  for {set keep [expr {[llength $order] - 1}]} {$keep >= 0} {incr keep -1} {
    set inst [lindex $order $keep]
    if {![string match *sync_meta* [$inst getName]] && [dict exists $reset_flops $inst]} break
  }
  if {$keep >= 0} {
    set order [lreplace $order $keep $keep]
    lappend order $inst
    return [lreplace $chains $index $index $order]
  }

  lassign [centre [lindex $order end]] x y
  set best ""
  foreach other $peers {
    if {$other == $index} continue
    set candidates [lindex $chains $other]
    for {set position 0} {$position < [llength $candidates] - 1} {incr position} {
      set inst [lindex $candidates $position]
      if {[string match *sync_meta* [$inst getName]] || ![dict exists $reset_flops $inst]} continue
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $other $position $inst]
      }
    }
  }
  if {$best eq ""} { error "scan_stitch: no flop that the reset sets for chain $index" }
  lassign $best distance other position inst
  set chains [lreplace $chains $other $other [lreplace [lindex $chains $other] $position $position]]
  lappend order $inst
  return [lreplace $chains $index $index $order]
}

# Each flop is judged once, since the search below visits them many times.
set core_reset_flops [dict create]
set ring_reset_flops [dict create]
foreach entry $core_flops {
  set inst [lindex $entry 0]
  if {[is_reset_flop $inst $core_reset_nets]} { dict set core_reset_flops $inst 1 }
}
foreach entry $ring_flops {
  set inst [lindex $entry 0]
  if {[is_reset_flop $inst $ring_reset_nets]} { dict set ring_reset_flops $inst 1 }
}

set core_peers {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_peers $chain
}
foreach chain $core_peers {
  set chains [end_on_reset_flop $chains $chain $core_reset_flops $core_peers]
}
set chains [end_on_reset_flop $chains $core_chains $ring_reset_flops [list $core_chains]]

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
