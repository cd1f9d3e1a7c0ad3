# =============================================================================
# read_pair.tcl    Original and mutated copies of one module
# =============================================================================

yosys -import

# arguments: top module, then source files, -G NAME=VALUE parameters of the
# mutated copy, -E NAME for each register that the miter compares and
# -W FILE for a wrapper of the job folder that both copies read. With -S the
# copies are also joined in TOP_step, one clock cycle of both from a shared
# present state, whose trigger output is high where an output or a next
# state differs.
set top     [lindex $argv 0]
set options {}
set exposed {}
set sources {}
set wrappers {}
set step    0
for {set index 1} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-G"} {
    incr index
    lappend options -G [lindex $argv $index]
  } elseif {$word eq "-E"} {
    incr index
    lappend exposed [lindex $argv $index]
  } elseif {$word eq "-S"} {
    set step 1
  } elseif {$word eq "-W"} {
    incr index
    lappend wrappers [lindex $argv $index]
  } else {
    lappend sources $word
  }
}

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

# Registers behind a clock gate move to the main clock with the gate output
# as their load enable, so that the proof needs one clock only.
proc ungate {top} {
  yosys splitnets -format __ $top

  # Split bits keep their register's hierarchical name, which gives all bits
  # one witness path, so a simulated trace would set only one of them.
  yosys setattr -unset hdlname $top/w:*

  foreach gate [selected $top/t:ICGx1_ASAP7_75t_L] {
    set net [selected [pattern $gate] %co:+\[GCLK\] w:* %i]
    if {[llength $net] != 1} {
      error "clock gate $gate drives [llength $net] nets"
    }
    set net_name [lindex [split [lindex $net 0] /] end]
    foreach register [selected [pattern [lindex $net 0]] %co:+\[CLK\] t:\$dff %i] {
      set cell [lindex [split $register /] end]
      yosys chtype -set \$dffe [pattern $register]
      yosys setparam -set EN_POLARITY 1 [pattern $register]
      yosys connect -port $cell EN $net_name $top
      yosys connect -port $cell CLK clk $top
    }
  }
  set clocks [selected $top/t:\$dff $top/t:\$dffe %u %ci:+\[CLK\] w:* %i]
  if {[llength $clocks] != 1} {
    error "registers of $top are on the clocks $clocks"
  }
  if {[llength [selected $top/t:\$dff $top/t:\$dffe %u %n $top/t:\$*dff* $top/t:\$*latch* %u %i]] != 0} {
    error "$top holds registers of a kind that is not handled"
  }
}

# Each copy is flattened and renamed so that both can sit in one design
foreach copy {original mutated} {
  set files {}
  foreach source $sources {
    lappend files $copy/$source
  }
  lappend files {*}$wrappers
  set extra [expr {$copy eq "mutated" ? $options : ""}]
  yosys read_verilog -lib clock_gate_model.v
  yosys read_slang --ignore-assertions --top $top {*}$extra {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys hierarchy -top $top
  yosys opt_clean

  # Tables become logic here, because a memory counts as free state in the
  # induction step and each copy would get a table of its own.
  yosys memory
  yosys opt_clean

  foreach name $exposed {
    if {[llength [selected $top/w:[pattern $name]]] != 1} {
      error "$top has no register $name"
    }
    yosys expose $top/w:[pattern $name]
  }
  ungate $top
  yosys read_verilog -overwrite clock_gate_model.v
  yosys hierarchy -top $top
  yosys flatten
  yosys hierarchy -top $top
  yosys rename $top ${top}_$copy
  yosys design -stash $copy
}

yosys design -copy-from original -as ${top}_original ${top}_original
yosys design -copy-from mutated -as ${top}_mutated ${top}_mutated

# Duplicate registers are merged first, because a register left without a
# public name is not turned into ports and would keep a state of its own.
if {$step} {
  set copies [list ${top}_original ${top}_mutated]
  yosys dffunmap {*}$copies
  yosys opt_merge {*}$copies
  yosys opt_clean {*}$copies
  yosys expose -evert-dff ${top}_original/t:\$dff ${top}_mutated/t:\$dff
  yosys opt_clean {*}$copies
  foreach copy $copies {
    set left [selected $copy/t:\$*dff* $copy/t:\$*latch* %u]
    if {[llength $left] != 0} {
      error "$copy keeps the registers $left"
    }
  }
  yosys miter -equiv -flatten -make_outputs {*}$copies ${top}_step
}
