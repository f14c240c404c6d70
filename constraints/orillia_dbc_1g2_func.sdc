# ----------------------------------------------------------------------------
# orillia_dbc_1g2_func.sdc : functional mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 833   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macros have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile*]

# ============================================================================
# Test controls
# ============================================================================

# Scan shift is off in functional mode; the shift mode has its own constraints
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set west_outputs  [get_ports {hc_req_credit hc_cpl_valid hc_cpl_tag hc_cpl_data hc_cpl_last hc_cpl_status}]
set east_outputs  [get_ports {fab_req_valid fab_req_write fab_req_addr fab_req_len fab_req_tag fab_req_data
                              fab_cpl_credit fab_cpl_dbg_credit}]
set south_outputs [get_ports {rp*_rx_ready rp*_tx_valid rp*_tx_data rp*_tx_keep rp*_tx_last rp*_tx_ep rp*_tx_stall}]
set north_outputs [get_ports {apb_prdata apb_pready apb_pslverr irq scan_out}]

set_load 4  $west_outputs
set_load 10 $east_outputs
set_load 6  $south_outputs
set_load 6  $north_outputs

# ============================================================================
# Core clock interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# West, host controller
set west_inputs [get_ports {hc_req_valid hc_req_write hc_req_addr hc_req_len hc_req_tag hc_req_data hc_cpl_credit}]
set_input_delay  {*}$core_clock -max 350 $west_inputs
set_input_delay  {*}$core_clock -min 0   $west_inputs
set_output_delay {*}$core_clock -max 350 $west_outputs
set_output_delay {*}$core_clock -min 0   $west_outputs

# East, fabric router
set east_inputs [get_ports {fab_req_credit fab_req_dbg_credit fab_cpl_valid fab_cpl_tag fab_cpl_data fab_cpl_last
                            fab_cpl_status}]
set_input_delay  {*}$core_clock -max 500 $east_inputs
set_input_delay  {*}$core_clock -min 0   $east_inputs
set_output_delay {*}$core_clock -max 500 $east_outputs
set_output_delay {*}$core_clock -min 0   $east_outputs

# South, root ports
set south_inputs [get_ports {rp*_rx_valid rp*_rx_data rp*_rx_keep rp*_rx_last rp*_rx_ep rp*_rx_setup rp*_tx_ready
                             rp*_connect rp*_bus_reset}]
set_input_delay  {*}$core_clock -max 450 $south_inputs
set_input_delay  {*}$core_clock -min 0   $south_inputs
set_output_delay {*}$core_clock -max 450 $south_outputs
set_output_delay {*}$core_clock -min 0   $south_outputs

# North, core reset and scan chains 0 to 6
set core_scan_inputs  [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 500 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

# ============================================================================
# APB clock interfaces
# ============================================================================

set apb_clock [at_mean_arrival pclk]

# North, APB and interrupt
set apb_inputs  [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_clock -max 5000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# North, scan chain 7
set_input_delay  {*}$apb_clock -max 500 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_clock -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0   [get_ports {scan_out[7]}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# clk and pclk are asynchronous. Every crossing starts at a register and lands
# on a synchronizer or on data held by a handshake, so its delay is bounded to
# one core period and hold between unrelated edges is not checked. Each reset
# crosses from a register of its own clock, so rst_n and presetn keep their
# port budgets and hold checks at the registers of their own clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
