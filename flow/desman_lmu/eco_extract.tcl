# Extraction for the routed ECO

# Runs in a session of its own: extract_parasitics rewrites the wires of
# the database that it works on, and the router then cannot read some of
# them back (DRT-1010).
read_db $::env(TOP_ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_ECO_EXTRACT_SPEF)
