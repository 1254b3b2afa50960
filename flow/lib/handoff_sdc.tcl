# Constraints of one mode, written out in full on the routed level
#
# The committed SDC takes its mode from the environment and counts the port
# budgets from a register at the mean clock arrival, which only a session
# with the routed tree and its parasitics can pick. write_sdc leaves the
# chosen register in the file as a reference pin.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(HANDOFF_SPEF)
read_spef $spef
set ::clock_tree_built 1
set ::env(TEX_SDC_MODE) $::env(HANDOFF_MODE)
read_sdc $::env(SDC_FILE)
read_spef $spef

write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
