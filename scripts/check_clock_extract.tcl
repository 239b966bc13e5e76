read_db $::env(CLOCK_DB)
extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
write_spef $::env(CLOCK_SPEF)
