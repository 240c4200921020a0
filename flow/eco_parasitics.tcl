# Parasitics for the ECO, extracted in a session of their own: extraction
# drops the router's patch wires from the database it runs on (run final-5
# wrote 6 patches where final-4 had 159,471, and sign-off then found 22,604
# M2 minimum-area markers), so that database is never written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_DATABASE).spef
