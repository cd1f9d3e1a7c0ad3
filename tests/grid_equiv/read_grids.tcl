# =============================================================================
# read_grids.tcl    Both grids as one-clock models, SRAM arrays cut out
# =============================================================================

yosys -import

# arguments: the SRAM model, then the other source files, each read from
# original/ and from mutated/
set model   [lindex $argv 0]
set sources [lrange $argv 1 end]

proc selected {args} {
  yosys tee -q -o selection.txt select -list {*}$args
  set handle [open selection.txt]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $names {}]
}

proc pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

foreach copy {original mutated} {
  set files {}
  foreach source $sources {
    lappend files $copy/$source
  }
  yosys read_verilog -lib clock_gate_model.v
  yosys read_verilog -lib $copy/$model
  yosys read_slang --ignore-assertions --top rlm_grid {*}$files
  yosys hierarchy -top rlm_grid
  yosys proc
  yosys flatten
  yosys opt_clean

  # SRAM arrays become ports: ram<b>_<pin> for each pin of bank b's macro,
  # its read data an input.
  yosys expose -evert rlm_grid/t:fakeram_*
  yosys cd rlm_grid
  foreach port [selected x:*.u_sram.u_ram.*] {
    set name [lindex [split $port /] end]
    if {![regexp {^bank\[([0-9]+)\]\.u_sram\.u_ram\.([a-z_]+)$} $name match bank pin]} {
      error "unexpected SRAM port $name"
    }
    yosys rename $name ram${bank}_$pin
  }
  yosys cd

  # Registers behind a clock gate move to clk, with the gate output as their
  # load enable.
  foreach gate [selected rlm_grid/t:ICGx1_ASAP7_75t_L] {
    set net [selected [pattern $gate] %co:+\[GCLK\] w:* %i]
    if {[llength $net] != 1} {
      error "clock gate $gate drives [llength $net] nets"
    }
    set net_name [lindex [split [lindex $net 0] /] end]
    foreach register [selected [pattern [lindex $net 0]] %co:+\[CLK\] t:\$dff %i] {
      set cell [lindex [split $register /] end]
      yosys chtype -set \$dffe [pattern $register]
      yosys setparam -set EN_POLARITY 1 [pattern $register]
      yosys connect -port $cell EN $net_name rlm_grid
      yosys connect -port $cell CLK clk rlm_grid
    }
  }
  set clocks [selected rlm_grid/t:\$dff rlm_grid/t:\$dffe %u %ci:+\[CLK\] w:* %i]
  if {[llength $clocks] != 1} {
    error "registers of the $copy grid are on the clocks $clocks"
  }
  if {[llength [selected rlm_grid/t:\$mem* rlm_grid/t:\$*latch* rlm_grid/t:fakeram_* %u]] != 0} {
    error "the $copy grid keeps a memory, latch or SRAM"
  }

  # The gate output is now the load enable, and the exposed SRAM clock says
  # whether the macro sees an edge in the cycle.
  yosys read_verilog -overwrite clock_gate_model.v
  yosys hierarchy -top rlm_grid
  yosys flatten
  yosys opt_clean
  yosys rename rlm_grid rlm_grid_$copy
  yosys design -stash $copy
}

yosys design -copy-from original -as rlm_grid_original rlm_grid_original
yosys design -copy-from mutated -as rlm_grid_mutated rlm_grid_mutated
