# PARASITICS FOR THE ECO
# Extracts the routed database as sign-off does: the kit's extraction rules,
# with capacitance scaled by 1.12 for the slow corner and 0.88 for the fast
# one. Runs in a session of its own and writes no database, since extraction
# drops the router's patches. Writes 7_eco_slow.spef and 7_eco_fast.spef into
# the results folder, which flow/common/eco.tcl reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/7_eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/7_eco_fast.spef
