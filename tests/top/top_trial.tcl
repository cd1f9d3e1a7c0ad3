# =============================================================================
# top_trial.tcl    Place and route of the trial top
# =============================================================================

set platform $::env(PLATFORM_DIR)
set out      $::env(TOP_OUT)
set_thread_count $::env(TOP_THREADS)
source $platform/liberty_suppressions.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TOP_BLOCK_LEF)

set lib $platform/lib/NLDM/asap7sc7p5t
read_liberty ${lib}_SEQ_LVT_SS_nldm_220123.lib
read_liberty ${lib}_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty ${lib}_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $::env(TOP_BLOCK_LIB)

read_verilog $::env(TOP_NETLIST)
link_design rlm_top_trial
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The block's corner lies on a multiple of 0.192 um, so that its pins meet
# the top's M4 to M7 tracks, and on the row grid of the core.
set block_x 17.28
set block_y 17.28
set margin  2.16
lassign [split $::env(TOP_BLOCK_OUTLINE) x] block_w block_h
set die_w   [expr {$block_x + $block_w + $block_x}]
set die_h   [expr {$block_y + $block_h + $block_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_rlm -location [list $block_x $block_y] -orientation R0 -exact
set db_block [ord::get_db_block]
set to_um    [$db_block getDbUnitsPerMicron]
set rlm      [$db_block findInst u_rlm]
$rlm setPlacementStatus FIRM

# An abstract of another level would be placed and routed without complaint.
set master [$rlm getMaster]
if {[$master getWidth] != round($block_w * $to_um) || [$master getHeight] != round($block_h * $to_um)} {
  error [format "top_trial.tcl: the abstract is %.3f x %.3f um, the level's outline %s um" \
    [expr {[$master getWidth] / double($to_um)}] [expr {[$master getHeight] / double($to_um)}] $::env(TOP_BLOCK_OUTLINE)]
}

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   1.08 \
  -halo_width_y   0.54

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps have the block's width and pitch, and their offsets put
# them on the block's own straps. The block's M8 straps are the level's
# (TOP_M8_STRAPS), their offset moved by the block's place.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
set m8_straps [dict create {*}$::env(TOP_M8_STRAPS)]
set m8_pitch  [dict get $m8_straps -pitch]
dict set m8_straps -offset [format %.3f [expr {fmod([dict get $m8_straps -offset] + $block_y, $m8_pitch)}]]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 1.593
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.80 -offset 7.480
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 8.480

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# While the grid is built, a strip 0.54 um wide along each edge of the block
# is blocked for the straps that run along that edge. The M6 pattern
# continued north of redhead_rlm_ns put a VDD strap 0.213 um off the block's
# north edge, the M5 straps ran down to it, and the router could not leave
# the M5 pin fft_out_data[136] beneath them without a spacing violation. In
# redhead_rlm every such strap lies farther off, and its grid is unchanged.
set halo     [expr {round(0.54 * $to_um)}]
set outline  [$rlm getBBox]
set keep_out {}
foreach {layer_name sides} {M5 {west east} M6 {south north} M7 {west east}} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach side $sides {
    switch $side {
      south {set box [list [$outline xMin] [expr {[$outline yMin] - $halo}] [$outline xMax] [$outline yMin]]}
      north {set box [list [$outline xMin] [$outline yMax] [$outline xMax] [expr {[$outline yMax] + $halo}]]}
      west  {set box [list [expr {[$outline xMin] - $halo}] [$outline yMin] [$outline xMin] [$outline yMax]]}
      east  {set box [list [$outline xMax] [$outline yMin] [expr {[$outline xMax] + $halo}] [$outline yMax]]}
    }
    lappend keep_out [odb::dbObstruction_create $db_block $layer {*}$box]
  }
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# pdngen keeps every strap one spacing away from a same-layer pin of a fixed
# macro, its own net's included, so the straps on the block's edge layer
# stop 2 um short of the block. Each strap that faces a block strap of its
# net at one of the trial's edges is drawn again from its far end to that
# edge, where the two abut. Nothing is drawn over the block.
proc block_supply_boxes {inst layer_name} {
  set boxes {}
  set origin [$inst getLocation]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [$mterm getName] \
          [expr {[$box xMin] + [lindex $origin 0]}] [expr {[$box yMin] + [lindex $origin 1]}] \
          [expr {[$box xMax] + [lindex $origin 0]}] [expr {[$box yMax] + [lindex $origin 1]}]]
      }
    }
  }
  return $boxes
}

# Straps are handled as their range across the strap and their span along
# it, x and y for vertical straps, y and x for horizontal ones.
proc strap_span {vertical x0 y0 x1 y1} {
  if {$vertical} {
    return [list $x0 $x1 $y0 $y1]
  }
  return [list $y0 $y1 $x0 $x1]
}

proc strap_box {vertical across0 across1 along0 along1} {
  if {$vertical} {
    return [list $across0 $along0 $across1 $along1]
  }
  return [list $along0 $across0 $along1 $across1]
}

set edges      $::env(TOP_EDGES)
set edge_name  $::env(TOP_EDGE_LAYER)
set edge_layer [[ord::get_db_tech] findLayer $edge_name]
if {$edges ni {"south north" "west east"}} {
  error "top_trial.tcl: the trial's edges are south north or west east, not $edges"
}
set vertical [expr {$edges eq "south north"}]
if {$edge_layer eq "NULL" || [$edge_layer getDirection] ne [expr {$vertical ? "VERTICAL" : "HORIZONTAL"}]} {
  error "top_trial.tcl: straps on $edge_name cannot meet the $edges edges"
}
set edge_low  [expr {$vertical ? [$outline yMin] : [$outline xMin]}]
set edge_high [expr {$vertical ? [$outline yMax] : [$outline xMax]}]
set extended 0
# The abstract may give one strap as several shapes, so straps are taken by
# net and range across.
set block_straps {}
foreach pin [block_supply_boxes $rlm $edge_name] {
  lassign $pin net_name px0 py0 px1 py1
  lassign [strap_span $vertical $px0 $py0 $px1 $py1] low high
  lappend block_straps [list $net_name $low $high]
}
foreach strap [lsort -unique $block_straps] {
  lassign $strap net_name low high
  set faced {}
  foreach swire [[$db_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $edge_layer} {
        continue
      }
      lassign [strap_span $vertical [$box xMin] [$box yMin] [$box xMax] [$box yMax]] across0 across1 along0 along1
      if {$across0 != $low || $across1 != $high} {
        continue
      }
      if {$along1 <= $edge_low || $along0 >= $edge_high} {
        lappend faced [list $swire $box $along0 $along1]
      }
    }
  }
  foreach item $faced {
    lassign $item swire box along0 along1
    set type [$box getWireShapeType]
    if {$along1 <= $edge_low} {
      set along1 $edge_low
    } else {
      set along0 $edge_high
    }
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $edge_layer {*}[strap_box $vertical $low $high $along0 $along1] $type
    incr extended
  }
}
puts "$edge_name straps run to the block's edge: $extended"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
global_placement -skip_io -density 0.3
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1
global_placement -density 0.3
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx4_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set_propagated_clock [all_clocks]
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $out/congestion.rpt

detailed_route \
  -output_drc      $out/drc.rpt \
  -droute_end_iter $::env(TOP_ROUTE_PASSES) \
  -verbose         1

write_db  $out/top.odb
write_def $out/top.def
