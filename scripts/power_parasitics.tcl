# ----------------------------------------------------------------------
# power_parasitics.tcl: extracted parasitics of a routed database
# ----------------------------------------------------------------------

# Run in openroad with HDS_DB, HDS_RCX_RULES and HDS_SPEF in the
# environment. The kit has one set of RC rules, so the one SPEF serves
# every corner.

read_db $::env(HDS_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HDS_RCX_RULES)
write_spef $::env(HDS_SPEF)
