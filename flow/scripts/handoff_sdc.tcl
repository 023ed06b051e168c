# Hand-off functional SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the final database and its parasitics
set database $::env(RESULTS_DIR)/6_final.odb
if {[env_var_exists_and_non_empty HANDOFF_DATABASE]} {
  set database $::env(HANDOFF_DATABASE)
}
read_db $database
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the project's functional constraints, as sign-off does
# The flow's own SDC is not handed off, because it keeps the whole-clock
# crossing bounds of synthesis and leaves the scan controls free.
set ::clock_tree_built 1
read_sdc $::env(QPS_SDC_FILE)
set_propagated_clock [all_clocks]

# Write the hand-off SDC
set output $::env(RESULTS_DIR)/$::env(DESIGN_NAME).func.sdc
if {[env_var_exists_and_non_empty HANDOFF_SDC]} {
  set output $::env(HANDOFF_SDC)
}
write_sdc -no_timestamp $output
puts "Wrote the functional SDC of $::env(DESIGN_NAME) from $::env(QPS_SDC_FILE) on $database to $output"
