# Hand-off parasitics of one corner

set block_name $::env(BLOCK)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_DIR)/${block_name}_$corner.spef
puts "extract: $block_name, $corner, rules $::env(RCX_RULES)"

# Extract the routed wires with the platform's rules
read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
puts "extract: wrote $spef"
