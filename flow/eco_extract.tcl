# Ironwork-ECT ECO parasitics
#
# Extracts a routed database's wires into a SPEF in a session of its own and
# writes nothing else. Extraction re-encodes the wires in memory: a database
# or DEF written after it lost M2 line ends at vias (run signoff-02), and a
# detailed route after it in the same session reached over a million
# violations. The ECO passes read this SPEF instead of extracting.

set db $::env(ECT_EXTRACT_DB)
set spef $::env(ECT_EXTRACT_SPEF)
source flow/corners.tcl
read_db $db
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef.part
file rename -force $spef.part $spef
puts "eco extract: $db to $spef"
