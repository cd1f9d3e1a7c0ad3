# =============================================================================
# place.tcl    Placement after stitching, repair and legalization
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage 4_2_stitched 0
source $build/1_0_plan.tcl
dont_use_cells
run_hook place

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets its own buffer. scan_en is under case analysis in
# the functional constraints, so it is buffered by name.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The chain drivers are new and unplaced, and the SI nets are new wires, so
# the placement goes on from the first one.
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Inserted ahead of repair, so that the scan_en tree and the chain wires of
# the spare flip-flops are repaired with the rest.
source [file dirname [info script]]/spares.tcl

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# scan_en reaches every flip-flop and clock gate, and gets its buffer tree
# here.
# The margins keep slew inside the Liberty limit once the routed wires are
# extracted.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
detailed_placement
improve_placement -random_seed 1
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_place
report_cell_usage > $reports/4_place.cells.rpt

save_stage 4_place
write_verilog $build/4_place.v
