# Extracted wires of the routed database, for the ECO stage
# It runs in a session of its own and writes no database, because extract_parasitics drops
# the router's patches from the database that it reads (R11: 88 open nets and 18,012 V1
# enclosure errors after an ECO session that extracted before it wrote its database).
source flow/read_kit.tcl
read_db $::env(OUT)/routed.odb
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/routed.spef
