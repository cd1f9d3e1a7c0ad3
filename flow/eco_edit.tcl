# =============================================================================
# eco_edit.tcl    Metal-only functional change with spare cells
# =============================================================================

source [file dirname [info script]]/common.tcl

set eco_plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY) eq "1"}]
file mkdir $reports/eco

read_db $::env(ECO_START)
read_constraints 1
set_propagated_clock [all_clocks]
run_hook route

set block [ord::get_db_block]
set to_um [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
set eco_touched {}
set eco_claimed {}
set eco_tie_nets {}
set eco_distances {}
set eco_plan {}
set eco_register_map {}

proc plan {text} {
  lappend ::eco_plan $text
  puts "ECO plan: $text"
}

# A spare flip-flop that takes over a register of the patched RTL
proc takes_over {inst register} {
  lappend ::eco_register_map "[$inst getName] $register"
  plan "[$inst getName] holds $register"
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc um {value} {
  return [format %.1f [expr {$value / $::to_um}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

# Loads of a net, scan inputs left out: a chain keeps its order whatever the
# change does to the functional path.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A register by its RTL name: the instance name without escapes and without
# the suffix that synthesis appends.
proc rtl_name {inst} {
  regsub {[$].*$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

set eco_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend eco_registers [rtl_name $inst] $inst
  }
}

proc register {name} {
  if {![dict exists $::eco_registers $name] || [llength [dict get $::eco_registers $name]] != 1} {
    error "register $name not found once"
  }
  return [lindex [dict get $::eco_registers $name] 0]
}

# Registers are scan flip-flops with QN alone, so the net holds the
# complement of the register.
proc register_output {name} {
  set inst [register $name]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "register [$inst getName] has no QN net"
  }
  return [$pin getNet]
}

proc register_input {name} {
  set net [[[register $name] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "register $name has no D net"
  }
  return $net
}

# Nets that reach a net through at most depth cells, registers not entered
proc fanin {net depth} {
  set found [list $net]
  set front [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach item $front {
      set driver [net_driver $item]
      set inst [$driver getInst]
      if {[is_register $inst]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $found [$iterm getNet]] < 0} {
          lappend found [$iterm getNet]
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $found
}

# Whether a register whose RTL name begins with prefix drives into a net
proc reaches_register {net prefix depth} {
  foreach item [fanin $net $depth] {
    set inst [[net_driver $item] getInst]
    if {[is_register $inst] && [string equal -length [string length $prefix] $prefix [rtl_name $inst]]} {
      return 1
    }
  }
  return 0
}

proc driver_master {net} {
  return [[[[net_driver $net] getInst] getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets that feed the D logic of every register listed, and with private set
# nothing else: the shared select or enable of a register group.
proc shared_input {patterns depth {private 1}} {
  set cones {}
  foreach pattern $patterns {
    lappend cones [fanin [register_input $pattern] $depth]
  }
  set found {}
  foreach net [lindex $cones 0] {
    set in_all 1
    foreach cone $cones {
      if {[lsearch -exact $cone $net] < 0} {
        set in_all 0
      }
    }
    if {!$in_all || [is_register [[net_driver $net] getInst]]} {
      continue
    }
    if {!$private} {
      lappend found $net
      continue
    }
    set only_here 1
    foreach iterm [net_loads $net] {
      set inside 0
      foreach cone $cones {
        if {[lsearch -exact $cone [output_net [$iterm getInst]]] >= 0} {
          set inside 1
        }
      }
      if {!$inside} {
        set only_here 0
      }
    }
    if {$only_here} {
      lappend found $net
    }
  }
  return $found
}

# The complement of a net: the output of the inverter nearest to a point
# that already reads it, or of a spare inverter where there is none.
proc inverted_net {net name {point {}}} {
  set best NULL
  set best_distance 1e30
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set distance 0
      if {$point ne ""} {
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      }
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best ne "NULL"} {
    return [[$best findITerm Y] getNet]
  }
  set inverter [claim_spare INVx2 [list [net_driver $net]]]
  connect_input $inverter A $net
  return [connect_output $inverter Y $name]
}

# The net of a buffer tree, counted from its root, with the polarity asked
# for and the driver nearest to a point.
proc tree_net {root polarity point} {
  set best NULL
  set best_distance 1e30
  set front [list $root 0]
  while {[llength $front] > 0} {
    set next {}
    foreach {net inverted} $front {
      lassign [centre [[net_driver $net] getInst]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$inverted == $polarity && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master] && [set output [[$inst findITerm Y] getNet]] ne "NULL"} {
          lappend next $output [expr {[string match INV* $master] ? !$inverted : $inverted}]
        }
      }
    }
    set front $next
  }
  if {$best eq "NULL"} {
    error "no net of polarity $polarity in the tree of [$root getName]"
  }
  return $best
}

proc mean_place {pins} {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    lassign [centre [$iterm getInst]] pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $pins])}]
    set y [expr {$y + $pin_y / double([llength $pins])}]
  }
  return [list $x $y]
}

# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------
# A spare gate is unused while its output is open and its dont_touch still
# set; a spare flip-flop while its D pin is on a spare tie net.
proc spare_unused {inst} {
  if {[lsearch -exact $::eco_claimed $inst] >= 0} {
    return 0
  }
  if {[is_register $inst]} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low [$net getName]] && ![scan_after_spare $inst]}]
  }
  return [expr {[$inst isDoNotTouch] && [[$inst findITerm Y] getNet] eq "NULL"}]
}

# A spare flip-flop that follows another on its chain is passed over:
# the functional comparison would then rest on a register with no partner
# in the reference netlist.
proc scan_after_spare {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [[net_driver $net] getInst]
    if {[is_register $driver]} {
      return [string match spare_* [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc claim_spare_at {kind point} {
  set best NULL
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match ${kind}_* [[$inst getMaster] getName]]} {
      continue
    }
    if {![spare_unused $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no unused $kind spare left"
  }
  lappend ::eco_claimed $best
  lappend ::eco_distances [expr {$best_distance / $::to_um}]
  lassign [centre $best] x y
  plan [format "claim %s (%s) at (%s, %s) um, %.1f um from its pins" [$best getName] $kind \
    [um $x] [um $y] [expr {$best_distance / $::to_um}]]
  return $best
}

proc claim_spare {kind pins} {
  return [claim_spare_at $kind [mean_place $pins]]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# In a plan run the edits are only listed.  A spare input leaves its tie net
# for the new net; the tie net is cleared of dont_touch here and given it
# back once the route is done.
proc connect_input {inst pin net} {
  plan "join [$inst getName]/$pin to [$net getName]"
  if {$::eco_plan_only} {
    touch [[$inst findITerm $pin] getNet]
    touch $net
    return
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  if {$tie ne "NULL"} {
    if {[lsearch -exact $::eco_tie_nets $tie] < 0} {
      lappend ::eco_tie_nets $tie
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    touch $tie
  }
  $iterm connect $net
  touch $net
}

proc connect_output {inst pin name} {
  plan "drive new net $name from [$inst getName]/$pin"
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  if {$::eco_plan_only} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $pin] connect $net
  touch $net
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    plan "move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [[$iterm getNet] getName] to [$net getName]"
    touch [$iterm getNet]
    if {$::eco_plan_only} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
  }
  touch $net
}

# -----------------------------------------------------------------------------
# Change
# -----------------------------------------------------------------------------
set cells_before [llength [$block getInsts]]

if {!$eco_plan_only} {
  global_route -start_incremental
}
source $::env(ECO_CHANGE)

set neighbours $::env(ECO_NEIGHBOURS)
plan "[llength $eco_touched] nets to be changed and rerouted, bound [expr {[llength $eco_touched] + $neighbours}]\
  with up to $neighbours neighbours that the detailed router may reroute"
set record [open $build/eco_plan.txt w]
puts $record [join $eco_plan \n]
close $record

if {$eco_plan_only} {
  puts "ECO: plan written, nothing changed"
  exit
}

# Every wire of a changed net goes, so that no stub is left at a pin that
# the net lost.
set cleared 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [llength $eco_touched] nets changed, wires of $cleared removed"

if {[llength [$block getInsts]] != $cells_before} {
  error "the change added or removed cells"
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -end_incremental

set drc_report $reports/eco/route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# A clean route leaves the report empty. Any text in it fails the stage,
# whatever its form, and the entries are counted for the log.
if {![file exists $drc_report]} {
  error "the router wrote no violation report"
}
set report [open $drc_report]
set text [string trim [read $report]]
close $report
set violations [regexp -all -line {^\s*violation type:} $text]
puts "ECO: router violations $violations"
if {$text ne ""} {
  error "router violations left ($violations entries), see $drc_report"
}

foreach tie $eco_tie_nets {
  $tie setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
  error "routing added or removed cells"
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
set record [open $build/spares_used.txt w]
puts $record "# spare master x_um y_um distance_um pins"
foreach inst $eco_claimed distance $eco_distances {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $record [format "%s %s %.3f %.3f %.1f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $to_um}] [expr {$y / $to_um}] $distance [join $pins " "]]
}
close $record

set record [open $build/register_map.txt w]
puts $record "# spare register"
puts $record [join $eco_register_map \n]
close $record

set record [open $build/nets_changed.txt w]
puts $record [join $eco_touched \n]
close $record

save_stage 6_final
write_verilog $build/6_final.v

extract_for_timing $build/6_final.spef
report_stage_timing 6_final

# Paths through each spare that the change uses
set paths $reports/eco/spares.timing.rpt
file delete $paths
foreach inst $eco_claimed {
  set output [get_pins -quiet [$inst getName]/Y]
  if {[llength $output] == 0} {
    set output [get_pins [$inst getName]/QN]
  }
  foreach corner $flow_corners {
    report_checks -path_delay max -through $output -scenes $corner >> $paths
    report_checks -path_delay min -through $output -scenes $corner >> $paths
  }
}
