# ============================================================================
# llc_slice_shift.sdc
# Slice top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The clock gates are open through their test enable, so scan_clk reaches
# the AXI registers undivided.
create_clock -name scan_clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift keeps both resets inactive. The scan enable stays free, so that its
# tree to every scan flop, clock gate and bank is timed against scan_clk
# with the scan ports' budget.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

set core_clock scan_clk
set axi_clock  scan_clk

source constraints/llc_slice.sdc
