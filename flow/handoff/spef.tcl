# Extracted parasitics of one level's final database at one corner
source flow/common/eco.tcl

read_db $::env(DESIGN_DB)

# The kit has one set of extraction rules with a single model, so every corner gets the same
# extraction, as in the final stage of the flow and in sign-off.
puts "corner $::env(CORNER): [file tail $::env(PLATFORM_DIR)/rcx_patterns.rules], model 0"
extract_spef $::env(SPEF)
