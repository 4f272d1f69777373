# ============================================================================
# llc_slice_func.sdc
# Slice top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 937 [get_ports clk]

# The gate passes one clk pulse in two, so axi_clk rises on every second clk
# rising edge and stays high for one clk high phase. The netlist is flat,
# with the levels of the instance path joined by dots.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_clock_gate.u_icg/GCLK]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation holds the scan enable low. It changes only between
# shift and capture, so its tree is timed in shift against scan_clk.
set_case_analysis 0 [get_ports scan_en]

set core_clock clk
set axi_clock  axi_clk

source constraints/llc_slice.sdc

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and released through two-stage
# synchronisers on clk, so their inputs get a delay bound in place of a budget,
# and no hold check.
set reset_ports [get_ports {rst_n axi_rst_n}]
set_max_delay 937 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
