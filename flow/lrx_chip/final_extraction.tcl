# Extraction of the final chip for the flow's timing report, from its DEF, with the technology LEF's via
# resistance

foreach lef $::env(LRX_LEFS) {
  read_lef $lef
}
read_def $::env(LRX_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(LRX_RCX_RULES)
write_spef $::env(LRX_SPEF)
