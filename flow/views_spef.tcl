# Parasitics of the routed block at one extraction corner

read_db $::env(VIEWS_DATABASE)

define_process_corner -ext_model_index $::env(VIEWS_RC_MODEL) $::env(VIEWS_RC_CORNER)
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_OUTPUT)
