read_db $::env(ROUTED_DB)

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(HANDOFF_SPEF)
