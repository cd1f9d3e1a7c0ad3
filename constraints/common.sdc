# =============================================================================
# common.sdc    Clocks, port budgets and exceptions for both modes
# =============================================================================

# Units are ps and fF, as in the ASAP7 Liberty. The mode file sets
# constraint_mode, clk_period and pclk_period before sourcing this file.

# =============================================================================
# Clocks
# =============================================================================

# compute clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

if {$constraint_mode eq "func"} {
  # Functional use holds scan shift off. In shift mode scan_en is left free
  # with an input delay, so that its network is timed and repaired for hold.
  set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so they get twice the
# derate of the standard cells at every corner. The grid pattern matches the
# 256x64 banks of the released levels and the 256x128 banks of the wide one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_inputs]
set_load 10 [all_outputs]

# The FFT bus neighbours abut. Shift keeps the specification's default load
# on every port.
if {$constraint_mode eq "func"} {
  set_load 4 [get_ports {fft_in_* fft_out_*}]
}

# =============================================================================
# Port budgets
# =============================================================================

# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before. In shift every port, scan or not,
# gets 40% of the 100 MHz period.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# -----------------------------------------------------------------------------
# FFT bus, west in and east out
# -----------------------------------------------------------------------------

set fft_inputs  [get_ports fft_in_*]
set fft_outputs [get_ports fft_out_*]

set shift_budget [expr {0.4 * $clk_period}]

if {$constraint_mode eq "func"} {
  set fft_budget 380
} else {
  set fft_budget $shift_budget
}

set_input_delay  {*}$clk_outside -max $fft_budget $fft_inputs
set_input_delay  {*}$clk_outside -min 0           $fft_inputs
set_output_delay {*}$clk_outside -max $fft_budget $fft_outputs
set_output_delay {*}$clk_outside -min 0           $fft_outputs

# -----------------------------------------------------------------------------
# Result stream
# -----------------------------------------------------------------------------

set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data*}]

if {$constraint_mode eq "func"} {
  set result_budget 470
} else {
  set result_budget $shift_budget
}

set_input_delay  {*}$clk_outside -max $result_budget $result_inputs
set_input_delay  {*}$clk_outside -min 0              $result_inputs
set_output_delay {*}$clk_outside -max $result_budget $result_outputs
set_output_delay {*}$clk_outside -min 0              $result_outputs

# -----------------------------------------------------------------------------
# APB slave
# -----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

if {$constraint_mode eq "func"} {
  set apb_budget 2500
} else {
  set apb_budget $shift_budget
}

set_input_delay  {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$pclk_outside -min 0           $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0           $apb_outputs

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains 0 to 14 are clocked by clk and chain 15 by pclk. Scan ports get 40%
# of their chain's period in both modes.
set scan_budget_clk  [expr {0.4 * $clk_period}]
set scan_budget_pclk [expr {0.4 * $pclk_period}]

set scan_clk_inputs  {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_clk_inputs  {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_clk_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set scan_pclk_inputs  [get_ports {scan_in[15]}]
set scan_pclk_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$clk_outside  -max $scan_budget_clk  $scan_clk_inputs
set_input_delay  {*}$clk_outside  -min 0                 $scan_clk_inputs
set_output_delay {*}$clk_outside  -max $scan_budget_clk  $scan_clk_outputs
set_output_delay {*}$clk_outside  -min 0                 $scan_clk_outputs
set_input_delay  {*}$pclk_outside -max $scan_budget_pclk $scan_pclk_inputs
set_input_delay  {*}$pclk_outside -min 0                 $scan_pclk_inputs
set_output_delay {*}$pclk_outside -max $scan_budget_pclk $scan_pclk_outputs
set_output_delay {*}$pclk_outside -min 0                 $scan_pclk_outputs

if {$constraint_mode eq "shift"} {
  # scan_en reaches every flip-flop and clock gate of both domains.
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$clk_outside  -max $scan_budget_clk  $scan_enable
  set_input_delay {*}$clk_outside  -min 0                 $scan_enable
  set_input_delay {*}$pclk_outside -max $scan_budget_pclk $scan_enable -add_delay
  set_input_delay {*}$pclk_outside -min 0                 $scan_enable -add_delay
}

# =============================================================================
# Crossings and asynchronous inputs
# =============================================================================

# One compute period bounds every crossing, in both modes.
set crossing_bound 833

# rst_n and presetn are asynchronous and each enters a two-flop synchronizer
# in its own domain. The bound keeps the wire to the first stage short, and
# hold has no meaning on an asynchronous input.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The APB bridge crosses by a four-phase request and acknowledge, each through
# a two-flop synchronizer, and the held address, data and read word are stable
# for several cycles of the receiving clock before they are sampled. The reset
# states cross the same way. The bound replaces the setup check between the
# unrelated clocks and the hold check is dropped. It names the registers of
# each domain, not the clocks, because in shift scan_en carries an input delay
# against both clocks and must keep its own 10 ns check into the other one.
set clk_registers  [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from $pclk_registers -to $clk_registers
set_max_delay $crossing_bound -ignore_clock_latency -from $clk_registers -to $pclk_registers
set_false_path -hold -from $pclk_registers -to $clk_registers
set_false_path -hold -from $clk_registers -to $pclk_registers
