# =============================================================================
# top_trial.sdc    Clocks and margins of the trial top
# =============================================================================

# Units are ps and fF, as in the ASAP7 Liberty.

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 833  [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Top ports
# =============================================================================

# The top's own ports only feed and take the sample registers, so they are
# left out of the trial's paths.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk pclk}} {
    lappend data_inputs $port
  }
}
set_false_path -from $data_inputs
set_false_path -to [all_outputs]
