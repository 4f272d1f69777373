# ============================================================================
# llc_bank.sdc
# Bank constraints shared by both modes
# ============================================================================

# Times are in ps and loads in fF, the units of the kit's libraries. The mode
# file creates the clock and names it in port_clock before sourcing this one.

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

# The SRAMs have a typical view only, so their own delays take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# The clock port is driven like the others. The timing views are written
# from a copy without set_driving_cell, so they count no driver delay.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers. They were set
# once from flat timing across both levels: each is the top's time outside
# plus half the group's slack, in the bank context that needs most, and the
# set is frozen.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# ----------------------------------------------------------------------------
# Command and write data, north edge
# ----------------------------------------------------------------------------

set command_ports [get_ports {rst_n cmd_valid cmd_write cmd_row[*] cmd_half cmd_inject[*]}]
set_input_delay {*}$outside -max 655 $command_ports
set_input_delay {*}$outside -min 0   $command_ports

set write_ports [get_ports {wdata[*]}]
set_input_delay {*}$outside -max 695 $write_ports
set_input_delay {*}$outside -min 0   $write_ports

# ----------------------------------------------------------------------------
# Read data, north edge
# ----------------------------------------------------------------------------

set read_ports [get_ports {rdata_valid rdata[*] rdata_corrected[*] rdata_uncorrectable[*]}]
set_output_delay {*}$outside -max 630 $read_ports
set_output_delay {*}$outside -min 0   $read_ports

# ----------------------------------------------------------------------------
# Express channel, west and east edges
# ----------------------------------------------------------------------------

set express_inputs  [get_ports {exp_e_in[*] exp_w_in[*]}]
set express_outputs [get_ports {exp_e_out[*] exp_w_out[*]}]
set_input_delay  {*}$outside -max 640 $express_inputs
set_input_delay  {*}$outside -min 0   $express_inputs
set_output_delay {*}$outside -max 570 $express_outputs
set_output_delay {*}$outside -min 0   $express_outputs

# ----------------------------------------------------------------------------
# Scan, north edge
# ----------------------------------------------------------------------------

# The top holds scan_en constant in the functional mode and times it in
# shift, where flat timing of the release run of 1.1 gives 892 to 1,066 ps
# outside each bank, within this budget grown by the difference of the
# periods to 9,513 ps.
set_input_delay  {*}$outside -max 450 [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -max 670 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 565 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
