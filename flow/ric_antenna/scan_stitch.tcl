# Scan stitch by location, after global placement without pins
# One chain per clock domain, so no lockup latch is needed. Chains go
# column by column in a serpentine, starting at the east edge where the scan
# pins sit, and each flop's QN feeds the next flop's SI.
set block [ord::get_db_block]
set chain_clocks {clk_root clk_d2 clk_d4}

# clock domain of a flop, through clock gates, buffers and inverters
proc ::scan_domain {net clocks} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clocks} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc ::scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# flops by domain
foreach clock $chain_clocks {
  set flops($clock) {}
}
set lost {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set domain [::scan_domain [[$inst findITerm CLK] getNet] $chain_clocks]
  if {$domain eq ""} {
    lappend lost [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $x $y]
}
if {[llength $lost]} {
  utl::error FLW 911 "scan stitch: [llength $lost] scan flops reach none of $chain_clocks, first [lrange $lost 0 4]"
}

# serpentine order, east to west
set core [$block getCoreArea]
set column_width [expr {int(4.32 * [$block getDbUnitsPerMicron])}]
set east [$core xMax]

set chain 0
foreach clock $chain_clocks {
  if {![llength $flops($clock)]} {
    utl::error FLW 912 "scan stitch: no scan flops on $clock"
  }
  set keyed {}
  foreach flop $flops($clock) {
    lassign $flop inst x y
    set column [expr {($east - $x) / $column_width}]
    set along [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $along [$inst getName] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }

  # A chain must not end on a synchronizer's first stage.
  set last [lindex $order end]
  if {[string match *sync_stage1* [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 913 "scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }

  set previous [$scan_in getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [::scan_net $block [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
  }

  # The RTL ties scan_out low, drop the tie and drive the port from the chain.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [$tie getITerms]] > 0 && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tied
  }

  utl::info FLW 914 "scan stitch: chain $chain on $clock with [llength $order] flops"
  incr chain
}
