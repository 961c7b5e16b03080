source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl
set_thread_count $eco_thread_count

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file [kit_file rules $::env(EXTRACT_RULES)]
write_spef $::env(EXTRACT_SPEF)
