# Extraction of the routed database for the post-route ECO (stage eco)
#
# OpenRCX rewrites the wires of the database it extracts, in memory: it
# drops the detailed router's patch wires and orders each wire anew, in a
# form that the detailed router reads back with segments on the wrong layer.
# A database written after an extraction then routes into millions of
# violations (eco-route-3). So the extraction has a session of its own that
# writes only the SPEF, and eco.tcl reads it.

set eco_database 5_route.odb
source $::env(DTF_FLOW_DIR)/eco_session.tcl

eco_extraction_corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
eco_step "routed database extracted"
