# =============================================================================
# guides.tcl    Soft placement guides from the data flow
# =============================================================================

# The router's regions are fences closed to every other cell, and the tree
# and repair buffers of later steps belong to none, so the units are guided
# softly instead: each unit's cells start inside the box that the floorplan
# plans for it, and global placement goes on from these places.

set block [ord::get_db_block]
set to_um [$block getDbUnitsPerMicron]

lassign $floorplan_core_area core_x0 core_y0 core_x1 core_y1
lassign $floorplan_bank_block bank_x0 bank_y0 bank_x1 bank_y1
lassign $floorplan_table table_x0 table_y0 table_x1 table_y1
set bank_middle [expr {($bank_x0 + $bank_x1) / 2}]

# The lane band reaches past the bank block on both sides (about 150 um in
# all), and its east end stops short of the BLER table.  In the south_north
# plan the bank block is flush with the west core edge, so the band starts
# there.
set lane_reach 20.0
set band_x0 [expr {max($core_x0, $bank_x0 - $lane_reach)}]
set band_x1 [expr {min($table_x0 - 2.0, $bank_x1 + $lane_reach)}]
set band_y0 [expr {$bank_y1 + 0.54}]

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# Synthesis keeps the hierarchy only in register names, so the registers name
# the units.  Lanes 0, 1, 4 and 5 read the banks of channel A, lanes 2, 3, 6
# and 7 those of channel B.  The estimator's block scaling writes the grid,
# so it starts in the write corridor below the bank block, and the result
# FIFO starts beside the BLER table, clear of channel B.  The two FFT stages
# are port registers, and their wire length is the same anywhere between the
# west and east pins, so each starts in a strip at its own edge, at the
# height of the FFT pins.  The first pattern that matches a name wins.
set port_strip 8.0
if {$::env(FLOW_PLAN) eq "south_north"} {
  # FFT bus from south to north: stage 1 and the estimator in the south
  # band, the lanes above the bank block, stage 2 along the north pins, the
  # east units beside the result pins and the control unit beside the APB
  # pins, both on the east edge.
  set middle_y [expr {($core_y0 + $core_y1) / 2}]
  set guides [list \
    fft_in     {^u_fft\.s1_}                      [list $bank_x0 $core_y0 $bank_x1 [expr {$core_y0 + $port_strip}]] \
    fft_out    {^u_fft\.stage2_}                  [list $bank_x0 [expr {$core_y1 - $port_strip}] $bank_x1 $core_y1] \
    lanes_a    {^[^.]*lane\D{0,3}[0145]\M}       [list $band_x0 $band_y0 $bank_middle [expr {$core_y1 - $port_strip}]] \
    lanes_b    {^[^.]*lane\D{0,3}[2367]\M}       [list $bank_middle $band_y0 $band_x1 [expr {$core_y1 - $port_strip}]] \
    writer     {^u_est[^.]*\.u_scale}            [list $core_x0 [expr {$core_y0 + $port_strip}] $bank_x1 $bank_y0] \
    estimator  {^u_est}                          [list $core_x0 $core_y0 $core_x1 $bank_y0] \
    control    {^u_(apb|regs|job)}               [list $bank_x1 $bank_y0 $core_x1 $middle_y] \
    east       {^u_(cce|accum|cand)}             [list $band_x1 [expr {$bank_y1 - 20.0}] $table_x0 $core_y1] \
    result     {^u_res}                          [list $band_x1 $middle_y $core_x1 $table_y0] \
  ]
} else {
#            registers (regular expression)    box in um
set guides [list \
  fft_in     {^u_fft\.s1_}                      [list $core_x0 $bank_y0 [expr {$core_x0 + $port_strip}] $bank_y1] \
  fft_out    {^u_fft\.stage2_}                  [list [expr {$core_x1 - $port_strip}] $bank_y0 $core_x1 $bank_y1] \
  lanes_a    {^[^.]*lane\D{0,3}[0145]\M}       [list $band_x0 $band_y0 $bank_middle $core_y1] \
  lanes_b    {^[^.]*lane\D{0,3}[2367]\M}       [list $bank_middle $band_y0 $band_x1 $core_y1] \
  writer     {^u_est[^.]*\.u_scale}            [list $core_x0 $core_y0 $bank_x1 $bank_y0] \
  estimator  {^u_est}                          [list $core_x0 $core_y0 $bank_x0 $bank_y1] \
  control    {^u_(apb|regs|job)}               [list $core_x0 $band_y0 $band_x0 $core_y1] \
  east       {^u_(cce|accum|cand)}             [list $band_x1 $core_y0 $core_x1 $table_y0] \
  result     {^u_res}                          [list $band_x1 [expr {$bank_y1 - 30.0}] $table_x0 $core_y1] \
]
}

set boxes [dict create]
foreach {guide pattern box} $guides {
  dict set boxes $guide $box
}

set unit [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {guide pattern box} $guides {
    if {[regexp $pattern $name]} {
      dict set unit $inst $guide
      break
    }
  }
}

# -----------------------------------------------------------------------------
# Logic between the registers
# -----------------------------------------------------------------------------
# A gate joins the unit that most of its neighbours on small nets belong to,
# a few rounds deep.  Clock, reset and scan enable nets are too large to say,
# and cells on a port net stay with their pin.
set largest_net 24
set next [dict create]
for {set round 0} {$round < 8} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $unit $inst] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set votes [dict create]
        break
      }
      set pins [$net getITerms]
      if {[llength $pins] > $largest_net} {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
    }
    if {[dict size $votes] > 0} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set next $inst $best
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
  set unit [dict merge $unit $next]
  set next [dict create]
}

# -----------------------------------------------------------------------------
# Starting places
# -----------------------------------------------------------------------------
expr {srand(1)}
set counts [dict create]
dict for {inst guide} $unit {
  lassign [dict get $boxes $guide] x0 y0 x1 y1
  set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $to_um)}]
  set y [expr {round(($y0 + rand() * ($y1 - $y0)) * $to_um)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict incr counts $guide
}

set report [open $reports/4_guides.rpt w]
foreach {guide pattern box} $guides {
  set count [expr {[dict exists $counts $guide] ? [dict get $counts $guide] : 0}]
  puts $report [format "%-10s %6d cells  box %8.2f %8.2f %8.2f %8.2f" $guide $count {*}$box]
}
puts $report [format "%-10s %6d cells" unguided \
  [expr {[llength [$block getInsts]] - [dict size $unit]}]]
close $report
