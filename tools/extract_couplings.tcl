# Extraction of a routed database with every coupling kept as a pair of nets, for the crosstalk rounds of
# the ECO. The kit's extraction rules are used; couplings under the usual threshold of 0.1 fF are kept
# too, which can only raise the estimate.

read_db $::env(LRX_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -pairs
write_spef $::env(LRX_SPEF)
