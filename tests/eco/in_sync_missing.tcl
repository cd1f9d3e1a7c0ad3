# =============================================================================
# in_sync_missing.tcl    Header in-sync bit held low while a level is missing
# =============================================================================

# Sourced by flow/eco_spare.tcl.  The header takes in_sync_q from the
# inverter on the register's QN; the register's own hold loop reads QN
# directly and keeps it.  in_sync & ~missing is NOR2(in_sync_n, missing).
set in_sync_n [register_output {u_cand.in_sync_q[$]*}]
set missing_n [register_output {u_cand.missing_q[$]*}]

set in_sync [inverted_net $in_sync_n eco_in_sync]
set missing [inverted_net $missing_n eco_missing]
set header_loads [net_loads $in_sync]
if {[llength $header_loads] == 0} {
  error "no header load on [$in_sync getName]"
}

set gate [claim_spare NOR2x1 [concat $header_loads [list [net_driver $in_sync_n] [net_driver $missing]]]]
connect_input $gate A $in_sync_n
connect_input $gate B $missing
set header [connect_output $gate Y eco_in_sync_header]
move_loads $header_loads $header
