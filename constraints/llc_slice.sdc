# ============================================================================
# llc_slice.sdc
# Slice top constraints shared by both modes
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's libraries. The mode
# file creates the clocks and names them in core_clock and axi_clock before
# sourcing this one.

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The tag, directory and pseudo-LRU SRAMs have a typical view only, so their
# own delays take 10%.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set axi_outside  [at_mean_arrival $axi_clock]

# ----------------------------------------------------------------------------
# Ring, west and east edges
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_flit[*] ring_out_credit[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*] ring_in_credit[*]}]
set_input_delay  {*}$core_outside -max 515 $ring_inputs
set_input_delay  {*}$core_outside -min 0   $ring_inputs
set_output_delay {*}$core_outside -max 515 $ring_outputs
set_output_delay {*}$core_outside -min 0   $ring_outputs

# ----------------------------------------------------------------------------
# Express channel, west and east edges
# ----------------------------------------------------------------------------

set express_inputs  [get_ports {exp_e_in[*] exp_w_in[*]}]
set express_outputs [get_ports {exp_e_out[*] exp_w_out[*]}]
set_input_delay  {*}$core_outside -max 375 $express_inputs
set_input_delay  {*}$core_outside -min 0   $express_inputs
set_output_delay {*}$core_outside -max 375 $express_outputs
set_output_delay {*}$core_outside -min 0   $express_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite, north edge
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_outside -max 840 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 840 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Clock phase and scan, north edge
# ----------------------------------------------------------------------------

set_output_delay {*}$core_outside -max 515 [get_ports axi_phase]
set_output_delay {*}$core_outside -min 0   [get_ports axi_phase]

set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_outside -max 515 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 515 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]
