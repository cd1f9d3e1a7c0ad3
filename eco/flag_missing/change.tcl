# =============================================================================
# change.tcl    Release 1.1 in spare cells: header flags, ERR bit 5
# =============================================================================

# Sourced by flow/eco_edit.tcl.  Every net is found from register names.
# Registers hold QN alone, so a register's net is its complement.

# -----------------------------------------------------------------------------
# Nets read
# -----------------------------------------------------------------------------
set in_sync_n  [register_output u_cand.in_sync_q]
set oos_n      [register_output u_cand.out_of_sync_q]
set missing_n  [register_output u_cand.missing_q]
set missing    [inverted_net $missing_n eco_missing]
set missing_d  [register_input u_cand.missing_q]

# Flag load: the enable shared by the three flag registers, taken on the
# side of its inverter that drives it.
set flags {u_cand.in_sync_q u_cand.out_of_sync_q u_cand.missing_q}
set shared [shared_input $flags 2 0]
set flags_load {}
foreach net $shared {
  set inverted 0
  foreach other $shared {
    set driver [[net_driver $net] getInst]
    if {[string match INV* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] eq $other} {
      set inverted 1
    }
  }
  if {!$inverted} {
    lappend flags_load $net
  }
}
if {[llength $flags_load] != 1} {
  error "flag load: [llength $flags_load] candidates ([lmap net $shared {$net getName}])"
}
set flags_load [lindex $flags_load 0]

# ERR clearing write: the one net that reaches the D logic of the five
# flags and nothing else.  Its driver ANDs the write with the ERR select;
# the select is the input whose cone holds no write register.
set err_flags [lmap bit {0 1 2 3 4} {string cat "u_regs.err_flags\[$bit\]"}]
set err_write [shared_input $err_flags 2]
if {[llength $err_write] != 1} {
  error "ERR write: [llength $err_write] candidates ([lmap net $err_write {$net getName}])"
}
set err_write [lindex $err_write 0]
set err_select {}
foreach iterm [[[net_driver $err_write] getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![reaches_register [$iterm getNet] u_apb.write_c 3]} {
    lappend err_select [$iterm getNet]
  }
}
if {[llength $err_select] != 1 || ![reaches_register [lindex $err_select 0] u_apb.addr_c 3]} {
  error "ERR select not found at [[net_driver $err_write] getInst] ([llength $err_select] candidates)"
}
set err_select [lindex $err_select 0]

# Read word, bit 5: the input of the read register's D logic that the
# THRESH bit 5 reaches, driven by an inverter of its complement.
set read_d [register_input {u_apb.rdata_c[5]}]
set read_word {}
foreach iterm [[[net_driver $read_d] getInst] getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [lsearch -exact $read_word $net] < 0 \
      && [reaches_register $net {u_regs.q_out[5]} 3]} {
    lappend read_word $net
  }
}
if {[llength $read_word] != 1 || ![string match INV* [driver_master [lindex $read_word 0]]]} {
  error "read word bit 5 not found at [[net_driver $read_d] getInst]"
}
set read_word [lindex $read_word 0]
set read_word_n [[[[net_driver $read_word] getInst] findITerm A] getNet]
set read_loads {}
foreach iterm [net_loads $read_word] {
  if {[[$iterm getInst] getName] ne [[[net_driver $read_d] getInst] getName]} {
    error "bit 5 of the read word has a load outside the read register's D logic"
  }
  lappend read_loads $iterm
}

set wdata5_n [register_output {u_apb.wdata_c[5]}]
set reset    [register_output u_rst_sync.sync]

foreach {label net} [list "flag load" $flags_load "missing_q D" $missing_d "ERR write" $err_write \
    "ERR select" $err_select "read word bit 5" $read_word "its complement" $read_word_n] {
  plan [format "read %-16s %s (driver %s)" $label [$net getName] [driver_master $net]]
}

# -----------------------------------------------------------------------------
# Header: in_sync & ~missing, out_of_sync & ~missing
# -----------------------------------------------------------------------------
foreach {flag_n name} [list $in_sync_n eco_header_in_sync $oos_n eco_header_out_of_sync] {
  set flag [inverted_net $flag_n ${name}_q]
  set loads [net_loads $flag]
  if {[llength $loads] != 1} {
    error "[$flag getName] has [llength $loads] loads, one header input expected"
  }
  set gate [claim_spare NOR2x1 [concat $loads [list [net_driver $flag_n] [net_driver $missing]]]]
  connect_input $gate A $flag_n
  connect_input $gate B $missing
  move_loads $loads [connect_output $gate Y $name]
}

# -----------------------------------------------------------------------------
# Set event: flag load while missing_q loads 1
# -----------------------------------------------------------------------------
# The D logic of missing_q is load & new | ~load & missing_q, with the new
# value split over two terms.  Those two inputs are taken ahead of it, so
# that the event does not wait for the whole multiplexer.
set missing_driver [[net_driver $missing_d] getInst]
set missing_terms {}
foreach iterm [$missing_driver getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $missing_terms $net] >= 0} {
    continue
  }
  if {$net eq $flags_load || $net eq $missing || $net eq $missing_n} {
    continue
  }
  set driver [[net_driver $net] getInst]
  if {[string match INV* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] eq $flags_load} {
    continue
  }
  lappend missing_terms $net
}
if {[llength $missing_terms] != 2} {
  error "missing_q D logic at [$missing_driver getName]: [llength $missing_terms] new-value terms, two expected"
}
foreach net $missing_terms {
  plan [format "read %-16s %s (driver %s)" "missing_q term" [$net getName] [driver_master $net]]
}

set set_gate [claim_spare OAI21x1 [list [net_driver $flags_load] [net_driver [lindex $missing_terms 0]] \
  [net_driver [lindex $missing_terms 1]]]]
connect_input $set_gate A1 [lindex $missing_terms 0]
connect_input $set_gate A2 [lindex $missing_terms 1]
connect_input $set_gate B $flags_load
set flag_set_n [connect_output $set_gate Y eco_flag_missing_set_n]

# -----------------------------------------------------------------------------
# ERR bit 5
# -----------------------------------------------------------------------------
# next = ~rst & (set | (flag & ~(write & wdata[5]))), with a synchronous
# clear from the compute reset, as the other flags have.
set flop [claim_spare SDFHx1 [list [net_driver $err_write] [net_driver $read_word]]]
takes_over $flop {u_regs.err_flags[5]}
set flag_n [[$flop findITerm QN] getNet]
lassign [centre $flop] flop_x flop_y
set wdata5 [inverted_net $wdata5_n eco_wdata5 [list $flop_x $flop_y]]
set reset_here [tree_net $reset 0 [list $flop_x $flop_y]]
plan [format "read %-16s %s (driver %s)" "wdata_c[5]" [$wdata5 getName] [driver_master $wdata5]]
plan [format "read %-16s %s (driver %s)" "compute reset" [$reset_here getName] [driver_master $reset_here]]

set midpoint [list [expr {([lindex [centre $set_gate] 0] + $flop_x) / 2}] [expr {([lindex [centre $set_gate] 1] + $flop_y) / 2}]]
set repeater [claim_spare_at INVx2 $midpoint]
connect_input $repeater A $flag_set_n
set flag_set [connect_output $repeater Y eco_flag_missing_set]

set hold_gate [claim_spare_at AOI21x1 [list $flop_x $flop_y]]
connect_input $hold_gate A1 $err_write
connect_input $hold_gate A2 $wdata5
connect_input $hold_gate B $flag_n
set flag_hold [connect_output $hold_gate Y eco_flag_missing_hold]

set or_gate [claim_spare_at NOR2x1 [list $flop_x $flop_y]]
connect_input $or_gate A $flag_set
connect_input $or_gate B $flag_hold
set flag_next_n [connect_output $or_gate Y eco_flag_missing_next_n]

set reset_gate [claim_spare_at NOR2x1 [list $flop_x $flop_y]]
connect_input $reset_gate A $flag_next_n
connect_input $reset_gate B $reset_here
connect_input $flop D [connect_output $reset_gate Y eco_flag_missing_d]

# -----------------------------------------------------------------------------
# ERR read, bit 5: read word | (select & flag)
# -----------------------------------------------------------------------------
set select_n [inverted_net $err_select eco_err_select_n]
set read_gate [claim_spare OAI21x1 [concat $read_loads [list [net_driver $read_word_n]]]]
connect_input $read_gate A1 $select_n
connect_input $read_gate A2 $flag_n
connect_input $read_gate B $read_word_n
move_loads $read_loads [connect_output $read_gate Y eco_err_read5]
