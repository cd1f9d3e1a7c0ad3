# =============================================================================
# path_groups.tcl    Worst path of each path group, one corner
# =============================================================================

package require json

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {[catch {

# Inputs
set platform $::env(PLATFORM_DIR)
set mode     $::env(PATHS_MODE)
set corner   $::env(PATHS_CORNER)
set check    $::env(PATHS_CHECK)
set out      $::env(PATHS_OUT)
file mkdir $out/json

set delay [dict get {setup max hold min} $check]

foreach variable {PATHS_DEF PATHS_SPEF PATHS_SDC} {
  if {![file isfile $::env($variable)]} {
    fail "$variable: $::env($variable) does not exist"
  }
}

# =============================================================================
# Design and libraries
# =============================================================================

# Routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(GRID_MACRO).lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PATHS_DEF)

# One corner only, as sign-off loads it. Sign-off times with its own copies
# of the sequential libraries, which drop the when condition of the clock
# gates' enable checks, so a copy is read wherever the run holds one.
set libraries {}
foreach vt {RVT LVT SLVT} {
  set prefix $platform/lib/NLDM/asap7sc7p5t
  lappend libraries \
    ${prefix}_AO_${vt}_${corner}_nldm_211120.lib.gz \
    ${prefix}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    ${prefix}_OA_${vt}_${corner}_nldm_211120.lib.gz \
    ${prefix}_SEQ_${vt}_${corner}_nldm_220123.lib \
    ${prefix}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libraries $platform/lib/NLDM/$::env(GRID_MACRO).lib $platform/lib/NLDM/fakeram7_256x32.lib

foreach library $libraries {
  set copy $::env(PATHS_LIBERTY)$library
  if {[file isfile $copy]} {
    set library $copy
  }
  if {![file isfile $library]} {
    fail "Liberty file $library does not exist"
  }
  read_liberty $library
}

# =============================================================================
# Parasitics and constraints
# =============================================================================

# The port budgets ask for clock arrivals while the SDC is read, so the
# parasitics come first. They are read again afterwards, because the timer
# keeps the net models it reduced then, which a later set_load does not reach.
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(PATHS_SPEF)

# Every driver with a load must be annotated, or the parasitics are of
# another layout. Unused outputs (adder carries, SRAM bits, unread ports)
# have no net to annotate.
set annotation $out/$mode.$corner.annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set section ""
set found {}
set loaded {}
foreach line [split [read $stream] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set found $section $count
  } elseif {[string trim $line] eq "" || [regexp {^  \S+$} $line]} {
    continue
  } elseif {![regexp {^ (\S+)$} $line -> name] || $section eq ""} {
    error "$annotation: cannot read the line '$line'"
  } elseif {$section eq "partially unannotated"} {
    lappend loaded $name
  } elseif {$section eq "unannotated"} {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
      set own 1
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set own 0
    } else {
      error "$annotation: driver $name not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > $own} {
      lappend loaded $name
    }
  }
}
close $stream
if {[dict size $found] != 2} {
  error "$annotation: the annotation report cannot be read"
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] drivers with loads are not fully annotated by $::env(PATHS_SPEF), such as [lrange $loaded 0 2]"
}

# =============================================================================
# Selections
# =============================================================================

# Register names
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

proc matched {objects what} {
  if {[llength $objects] == 0} {
    error "$what matches nothing"
  }
  return $objects
}

proc inputs {pattern} {
  matched [get_ports -quiet -filter "direction == input" $pattern] "input ports $pattern"
}

proc outputs {pattern} {
  matched [get_ports -quiet -filter "direction == output" $pattern] "output ports $pattern"
}

proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if {[dict exists $::register_names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  matched $found "registers $pattern"
}

# The scan flip-flops keep their hold check on SI in the functional mode too,
# so functional paths are searched to the D pins alone.
proc data_inputs {pattern} {
  matched [get_pins -of_objects [registers $pattern] -filter "lib_pin_name == D"] "data inputs of $pattern"
}

proc domain {clock} {
  matched [all_registers -clock $clock -cells] "registers of $clock"
}

proc macros {master} {
  matched [get_cells -quiet -hierarchical -filter "ref_name == $master" *] "macros $master"
}

proc macro_inputs {master} {
  matched [get_pins -of_objects [macros $master] -filter "direction == input"] "inputs of $master"
}

proc pins {pattern} {
  matched [get_pins -quiet -hierarchical $pattern] "pins $pattern"
}

proc enables {} {
  set gates [matched [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] "clock gates"]
  matched [get_pins -of_objects $gates -filter "lib_pin_name == ENA"] "clock gate enables"
}

# =============================================================================
# Groups
# =============================================================================

# Each search pairs the options of report_checks with the queries that give
# their objects, and a group's worst path is the worst over its searches.
# The crossings have a maximum delay and no hold check.
set groups {
  func fft_in "FFT input to the first stage" {setup hold} {
    {-from {inputs fft_in_*} -to {data_inputs u_fft.s1_*}}
  }
  func fft_out "Second stage to the FFT output" {setup hold} {
    {-from {registers u_fft.stage2_*} -to {outputs fft_out_*}}
  }
  func result "Result stream" {setup hold} {
    {-from {inputs res_*}}
    {-to {outputs res_*}}
  }
  func apb "APB" {setup hold} {
    {-from {inputs apb_*}}
    {-to {outputs apb_*}}
  }
  func crossings "Crossings, clk and pclk" {setup} {
    {-from {domain clk} -to {domain pclk}}
    {-from {domain pclk} -to {domain clk}}
  }
  func bank "Bank registers to SRAM" {setup hold} {
    {-from {registers u_grid.bank*} -to [list macro_inputs $::env(GRID_MACRO)]}
  }
  func read "SRAM to read register" {setup hold} {
    {-from [list macros $::env(GRID_MACRO)] -to {data_inputs u_grid.bank*.read_data_q*}}
  }
  func gather "Gather to lane input" {setup hold} {
    {-from {registers u_gather.*} -to {data_inputs g_lane*}}
  }
  func lanes "Lane to CCE accumulator" {setup hold} {
    {-from {registers g_lane*} -to {data_inputs u_accum.*}}
  }
  func candidates "Candidate engine and BLER table" {setup hold} {
    {-to {data_inputs u_cand.*}}
    {-to {data_inputs u_table.*}}
    {-to {macro_inputs fakeram7_256x32}}
  }
  func estimator "Estimator" {setup hold} {
    {-to {data_inputs u_est.*}}
  }
  func enables "Clock gate enables" {setup hold} {
    {-to {enables}}
  }
  shift scan "Scan shift" {setup hold} {
    {-to {pins */SI}}
    {-to {outputs scan_out*}}
  }
  shift scan_enable "Scan enable" {setup hold} {
    {-from {inputs scan_en}}
  }
}

# =============================================================================
# Path facts
# =============================================================================

# Reads the JSON path report and returns the worst path as a dict: slack,
# start and end, cell stages between launch and capture, the launching
# cell's clock-to-output delay, cell and wire delay along the data path, the
# clock skew and the slowest stage. Times are in ps.
proc worst_path {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first "\{" $text]
  if {$start < 0} {
    error "$file: no JSON report"
  }
  set report [json::json2dict [string range $text $start end]]
  set worst {}
  foreach path [dict get $report checks] {
    foreach key {slack startpoint endpoint source_path} {
      if {![dict exists $path $key]} {
        error "$file: a path without $key"
      }
    }
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return {}
  }

  set points [dict get $worst source_path]
  if {[llength $points] < 2} {
    error "$file: a data path of [llength $points] points"
  }
  set launch  [dict get [lindex $points 0] instance]
  set capture [dict get [lindex $points end] instance]
  set stages [dict create]
  set cells 0.0
  set wires 0.0
  set slowest {0.0 none}
  set previous {}
  foreach point $points {
    foreach key {instance cell pin arrival} {
      if {![dict exists $point $key]} {
        error "$file: a path point without $key"
      }
    }
    set instance [dict get $point instance]
    if {$instance ni [list "" $launch $capture]} {
      dict set stages $instance 1
    }
    if {$previous ne ""} {
      set step [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e12}]
      if {$instance ne "" && $instance eq [dict get $previous instance]} {
        set cells [expr {$cells + $step}]
        if {$step > [lindex $slowest 0]} {
          set slowest [list $step [dict get $point cell]]
        }
      } else {
        set wires [expr {$wires + $step}]
      }
    }
    set previous $point
  }

  set clock_to_output ""
  if {$launch ne "" && [dict exists $worst source_clock_path]} {
    set clock_pin [lindex [dict get $worst source_clock_path] end]
    set clock_to_output [format %.1f [expr {([dict get [lindex $points 0] arrival] \
      - [dict get $clock_pin arrival]) * 1e12}]]
  }

  # Skew is the capture clock's latency less the launch clock's, each from
  # its clock port, with the pessimism removed. The maximum delays of the
  # crossings ignore clock latency, so they have none.
  set skew -
  set timed_clocks [expr {[dict exists $worst path_group] && [dict get $worst path_group] ne "path delay"}]
  if {$timed_clocks && [dict exists $worst source_clock_path] && [dict exists $worst target_clock_path]} {
    set latencies {}
    foreach key {source_clock_path target_clock_path} {
      set clock_path [dict get $worst $key]
      lappend latencies [expr {[dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]}]
    }
    set crpr [expr {[dict exists $worst crpr] ? [dict get $worst crpr] : 0.0}]
    set skew [format %.1f [expr {([lindex $latencies 1] - [lindex $latencies 0] + $crpr) * 1e12}]]
  }

  dict create \
    slack   [format %.1f [expr {[dict get $worst slack] * 1e12}]] \
    start   [dict get $worst startpoint] \
    end     [dict get $worst endpoint] \
    stages  [dict size $stages] \
    launch  [expr {$clock_to_output eq "" ? "port" : $clock_to_output}] \
    cells   [format %.1f $cells] \
    wires   [format %.1f $wires] \
    slowest [format "%s %.1f" {*}[lreverse $slowest]] \
    skew    $skew
}

# =============================================================================
# Search
# =============================================================================

set report $out/$mode.$corner.rpt
set table  $out/$mode.$corner.tsv
file delete -force $report
set rows {}

foreach {group_mode name label checks searches} $groups {
  if {$group_mode ne $mode} {
    continue
  }
  if {$check ni $checks} {
    lappend rows [list $mode $corner $check $name - - - - - - - - - "not timed: no $check check in the constraints"]
    puts [format "%-12s %s: no %s check" $name $label $check]
    continue
  }

  set worst {}
  set index 0
  foreach search $searches {
    set options {}
    foreach {option query} $search {
      lappend options $option [eval $query]
    }
    set json $out/json/$name.$check.$index.json
    report_checks {*}$options -path_delay $delay -format json > $json
    set stream [open $report a]
    puts $stream "==== $label, search $index ($check)"
    close $stream
    report_checks {*}$options -path_delay $delay -format full_clock_expanded \
      -fields {fanout cap slew input_pins} -digits 1 >> $report
    set path [worst_path $json]
    if {$path ne "" && ($worst eq "" || [dict get $path slack] < [dict get $worst slack])} {
      set worst $path
    }
    incr index
  }
  if {$worst eq ""} {
    fail "$label ($name): no $check path in mode $mode at $corner"
  }

  lappend rows [list $mode $corner $check $name [dict get $worst slack] [dict get $worst stages] \
    [dict get $worst launch] [dict get $worst cells] [dict get $worst wires] [dict get $worst skew] \
    [dict get $worst slowest] \
    [dict get $worst start] [dict get $worst end] ""]
  puts [format "%-12s %s: %s slack %s ps, %d stages, %s to %s" $name $label $check \
    [dict get $worst slack] [dict get $worst stages] [dict get $worst start] [dict get $worst end]]
}

if {[llength $rows] == 0} {
  fail "no group of mode $mode"
}

# Clock insertion and spread of each clock, as constrained
if {$mode eq "func"} {
  report_clock_latency -clock [all_clocks] > $out/$mode.$corner.clocks.rpt
}

# Table
set stream [open $table w]
puts $stream [join {mode corner check group slack_ps stages launch_ps cells_ps wires_ps skew_ps slowest start end note} \t]
foreach row $rows {
  puts $stream [join $row \t]
}
close $stream
puts "PASS  [llength $rows] groups of mode $mode at $corner ($check) in $table"

} message]} {
  fail $message
}
