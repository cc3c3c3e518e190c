set skip_constraints 1
source $::env(FLOW_DIR)/common/open.tcl
set views_dir $::env(VIEWS_DIR)

# The kit has one rule set, so every corner gets the same extraction, run
# here in the corner's own session after the platform's via resistances.
extract_parasitics -ext_model_file $rc_rules
write_spef $views_dir/${design}_$corner.spef
