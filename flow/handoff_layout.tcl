# Hand-off abstract and parasitics

# Read the final database
read_db $::env(HANDOFF_ODB)

# Write the abstract
# Every layer in use is blocked over the whole block, so that the top routes
# across it on M8 and above and meets the supply straps from above.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "Hand-off: wrote $::env(HANDOFF_LEF)"

# Extract the routed nets
# The kit has a single set of RC rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "Hand-off: wrote $::env(HANDOFF_SPEF)"
