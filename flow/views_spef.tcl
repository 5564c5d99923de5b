# Parasitics of the routed block
read_db $::env(VIEWS_ODB)
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
