# Reference functional SDC

# Write the project's functional constraints on a database, in a session
# apart from the hand-off SDC's, for check_handoff_sdc.py to compare.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REFERENCE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(QPS_SDC_FILE)
write_sdc -no_timestamp $::env(REFERENCE_SDC)
puts "Wrote the reference SDC of $::env(DESIGN_NAME) to $::env(REFERENCE_SDC)"
