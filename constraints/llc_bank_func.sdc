# ============================================================================
# llc_bank_func.sdc
# Bank constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 937 [get_ports clk]

# The top's tree reaches the bank clock pin 200 ps after its root.
set_clock_latency -source 200 [get_clocks clk]

set port_clock clk

source constraints/llc_bank.sdc
