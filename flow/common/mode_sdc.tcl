# ============================================================================
# mode_sdc.tcl
# Hand-off SDC of one mode, written flat
# ============================================================================

# The mode files source the project's common file and the sign-off
# helper for the mean clock arrival. Written out from the routed database,
# the budgets carry their resolved reference pin and need neither.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$::env(MODE).sdc
