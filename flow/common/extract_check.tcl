# Extraction of a routed copy

read_db $::env(CHECK_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CHECK_SPEF)
