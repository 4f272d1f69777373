# ============================================================================
# write_netlist.tcl
# Netlist of a saved database without physical cells
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ODB_FILE)
write_verilog -remove_cells [find_physical_only_masters] $::env(VERILOG_FILE)
