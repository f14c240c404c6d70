# ----------------------------------------------------------------------------
# orillia_dbc_1g2_shift.sdc : scan shift mode constraints, 1.2 GHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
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

# Every flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set east_outputs [get_ports {fab_req_valid fab_req_write fab_req_addr fab_req_len fab_req_tag fab_req_data
                             fab_cpl_credit fab_cpl_dbg_credit}]
set_load 6  [all_outputs]
set_load 10 $east_outputs

# ============================================================================
# Core clock ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            hc_req_valid hc_req_write hc_req_addr hc_req_len hc_req_tag hc_req_data hc_cpl_credit
                            fab_req_credit fab_req_dbg_credit fab_cpl_valid fab_cpl_tag fab_cpl_data fab_cpl_last
                            fab_cpl_status
                            rp*_rx_valid rp*_rx_data rp*_rx_keep rp*_rx_last rp*_rx_ep rp*_rx_setup rp*_tx_ready
                            rp*_connect rp*_bus_reset}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             hc_req_credit hc_cpl_valid hc_cpl_tag hc_cpl_data hc_cpl_last hc_cpl_status
                             fab_req_valid fab_req_write fab_req_addr fab_req_len fab_req_tag fab_req_data
                             fab_cpl_credit fab_cpl_dbg_credit
                             rp*_rx_ready rp*_tx_valid rp*_tx_data rp*_tx_keep rp*_tx_last rp*_tx_ep rp*_tx_stall}]
set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ============================================================================
# APB clock ports
# ============================================================================

set apb_clock [at_mean_arrival pclk]

set apb_inputs  [get_ports {presetn scan_in[7] apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb}]
set apb_outputs [get_ports {scan_out[7] apb_prdata apb_pready apb_pslverr irq}]
set_input_delay  {*}$apb_clock -max 3000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 3000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================

# Chains never mix clocks, so shifting crosses no domain. The functional
# crossings, the resets' among them, start at registers and stay bounded to
# one core period, with no hold check between unrelated edges.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
