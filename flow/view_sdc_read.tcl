# =============================================================================
# view_sdc_read.tcl    Stand-alone timer read of a hand-off SDC
# =============================================================================

# Runs in OpenSTA alone, on the delivered netlist, parasitics and SDC of one
# mode at one corner, with the kit's cell and SRAM Liberty. The figures are
# compared with the project's own timing report of the same layout.

set platform  $::env(PLATFORM_DIR)
set design    $::env(READ_DESIGN)
set view_dir  $::env(READ_VIEWS)
set sdc       $::env(READ_SDC)
set mode      $::env(READ_MODE)
set corner    $::env(READ_CORNER)
set reference $::env(READ_REFERENCE)
set tolerance $::env(READ_TOLERANCE)
set tag       [dict get {slow SS fast FF} $corner]

proc fail {text} {
  puts "FAIL  $::sdc $::corner: $text"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# -----------------------------------------------------------------------------
set lib $platform/lib/NLDM/asap7sc7p5t
foreach vt {L R SL} {
  read_liberty ${lib}_SEQ_${vt}VT_${tag}_nldm_220123.lib
  read_liberty ${lib}_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty ${lib}_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty ${lib}_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty ${lib}_OA_${vt}VT_${tag}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/$::env(GRID_MACRO).lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog $view_dir/$design.v
link_design $design
read_spef $view_dir/${design}_$corner.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A chip team has nothing but the file itself, so any file that it sources
# is refused. A command left unresolved stops the read as unknown.
rename source tcl_source
proc source {args} {
  error "the SDC sources [lindex $args end], which is not part of the views"
}

# with_output_to_variable passes over an error of its body, which is
# therefore caught inside it.
with_output_to_variable messages {
  set ::read_status [catch {read_sdc $::sdc} ::read_error]
}
if {$read_status} {
  fail "the read stopped: $read_error"
}
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
if {[llength $warnings]} {
  fail "the read warned:\n[join $warnings \n]"
}

# The timer lists rst_n and presetn as inputs without an input delay, and
# their first synchronizer stages as unconstrained, although set_max_delay
# bounds them. A listed port or pin passes only where such a bound times a
# path through it.
with_output_to_variable unconstrained {
  set ::check_status [catch {check_setup -verbose -no_input_delay -unconstrained_endpoints -no_clock} ::check_error]
}
if {$check_status} {
  fail "check_setup stopped: $check_error"
}
set kind ""
set open {}
set bounded {}
foreach line [split $unconstrained \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set paths {}
  switch -glob -- $kind {
    "input port* missing set_input_delay" {
      set port [get_ports -quiet $name]
      if {[llength $port]} {
        set paths [find_timing_paths -from $port -path_delay max]
      }
    }
    "unconstrained endpoint*" {
      set endpoint [get_ports -quiet $name]
      if {![llength $endpoint]} {
        set endpoint [get_pins -quiet $name]
      }
      if {[llength $endpoint]} {
        set paths [find_timing_paths -to $endpoint -path_delay max]
      }
    }
  }
  if {[llength $paths]} {
    lappend bounded $name
  } else {
    lappend open "$name ($kind)"
  }
}
if {[llength $open]} {
  fail "[llength $open] ports or pins not constrained, first [lindex $open 0]:\n[join $open \n]"
}
if {[llength $bounded]} {
  puts "bounded by a path delay alone: [join $bounded {, }]"
}

# -----------------------------------------------------------------------------
# Figures against the project's own timing
# -----------------------------------------------------------------------------
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set figures [list $setup $tns $hold]
puts [format "stand-alone %s %s: setup WNS %.2f TNS %.2f, hold WNS %.2f" $mode $corner {*}$figures]

if {![file readable $reference]} {
  fail "the project's own timing report $reference is missing"
}
set report [open $reference]
set text [read $report]
close $report
set pattern "^\\S+ $corner: setup WNS (\\S+) TNS (\\S+), hold WNS (\\S+)$"
if {![regexp -line $pattern $text -> own_setup own_tns own_hold]} {
  fail "no $corner line in $reference"
}
set own [list $own_setup $own_tns $own_hold]
foreach name {setup TNS hold} value $figures own_value $own {
  if {abs($value - $own_value) > $tolerance} {
    fail [format "%s %.2f against %.1f of the project's own timing" $name $value $own_value]
  }
}
puts [format "pass  %s %s: setup WNS %.2f TNS %.2f, hold WNS %.2f, own timing %.1f, %.1f, %.1f" \
  $sdc $corner {*}$figures {*}$own]
