source flow/settings.tcl
source flow/common.tcl
set_thread_count $thread_count

read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file [kit_file rules $platform_dir/rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
