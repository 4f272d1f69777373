# ============================================================================
# llc_bank_shift.sdc
# Bank constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]

# The top's tree reaches the bank clock pin 200 ps after its root.
set_clock_latency -source 200 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds the scan enable and keeps the core reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

set port_clock scan_clk

source constraints/llc_bank.sdc
