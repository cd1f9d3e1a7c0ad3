# =============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage 4_1_global 0
run_hook scan

set db    [ord::get_db]
set block [ord::get_db_block]

# Chains 0 to 14 take the clk flops in strips across the die, chain 15
# takes every pclk flop. The strips run from west to east when the scan pins
# lie on the south edge (plan west_east), and from south to north when they
# lie on the west edge (south_north). Members are {flop x y}.
set clk_chains 15
set pclk_chain 15
if {$::env(FLOW_PLAN) eq "south_north"} {
  set across 2
  set along  1
} else {
  set across 1
  set along  2
}

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} {
      return [list port [$term getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# Follows a net back through buffers, inverters and clock gates to a port.
proc root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst"} {
      return {}
    }
    set master [[$object getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$object findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$object findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# A register that takes a crossing (the first stage of a synchronizer, or a
# held APB field) is fed by an asynchronous port or by a flop of the other
# clock, through a few gates at most.
proc fed_across {flop domain} {
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      lassign [driver_of $net] kind object
      if {$kind eq "port"} {
        if {$object in {rst_n presetn}} {
          return 1
        }
        continue
      }
      if {$kind ne "inst"} {
        continue
      }
      set master [$object getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        set source [root_port [[$object findITerm CLK] getNet]]
        if {$source ne "" && $source ne $domain} {
          return 1
        }
        continue
      }
      foreach iterm [$object getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# -----------------------------------------------------------------------------
# Flip-flops by clock
# -----------------------------------------------------------------------------
set flops(clk)  {}
set flops(pclk) {}
set receivers {}

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [root_port [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk pclk}} {
    error "[$inst getName]: clock not traced to clk or pclk"
  }
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[fed_across $inst $domain]} {
    lappend receivers $inst
  }
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# Each strip runs away from the scan pins in its first half and back in its
# second half (north and back south, or east and back west), so that both
# ends lie near the scan pins.
proc snake {members} {
  set members [lsort -integer -index $::across $members]
  set half [expr {[llength $members] / 2}]
  set out  [lsort -integer -index $::along [lrange $members 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index $::along [lrange $members $half end]]
  set order {}
  foreach member [concat $out $back] {
    lappend order [lindex $member 0]
  }
  return $order
}

# A chain must not end on a register that takes a crossing, so such a flop
# trades places with the nearest flop before it that is not one.
proc safe_end {order receivers} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[lindex $order $index] ni $receivers} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $order
  }
  set swap [lindex $order $index]
  lset order $index [lindex $order $last]
  lset order $last $swap
  return $order
}

set strips [lsort -integer -index $across $flops(clk)]
set per_chain [expr {double([llength $strips]) / $clk_chains}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {round($chain * $per_chain)}]
  set last  [expr {round(($chain + 1) * $per_chain) - 1}]
  set chains($chain) [safe_end [snake [lrange $strips $first $last]] $receivers]
}
set chains($pclk_chain) [safe_end [snake $flops(pclk)] $receivers]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# SDFH has only QN, so every stage inverts.  A chain of odd length ends on
# an inverter and one of even length on a buffer, which makes each chain
# pass its data unchanged from scan_in to scan_out.
proc port_net {name} {
  set term [$::block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position inverted flop"
set report [open $reports/4_scan_chains.rpt w]
puts $report [format "%-6s %-6s %7s  %-8s %s" chain clock length ends "last flop"]

for {set chain 0} {$chain <= $pclk_chain} {incr chain} {
  set order $chains($chain)
  set length [llength $order]
  if {$length == 0} {
    error "scan chain $chain is empty"
  }

  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_${chain}_$position"]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$chain $position [expr {$position % 2}] [string map {\\ {}} [$flop getName]]"
    incr position
  }

  # Take the port from the constant that synthesis left on it.
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set unused 1
      foreach other [$old getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set unused 0
        }
      }
      if {$unused} {
        odb::dbInst_destroy $old
      }
    }
  }
  if {$length % 2} {
    set cell INVx2_ASAP7_75t_L
    set ends inverter
  } else {
    set cell BUFx2_ASAP7_75t_L
    set ends buffer
  }
  set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net

  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  puts $report [format "%-6d %-6s %7d  %-8s %s" $chain $clock $length $ends \
    [[lindex $order end] getName]]
}
close $chain_file

puts $report ""
puts $report "registers that take a crossing (never at a chain end): [llength $receivers]"
foreach flop $receivers {
  puts $report "  [$flop getName]"
}
close $report

# Tie cells that fed only the old scan_out drivers now drive nothing.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

save_stage 4_2_stitched
