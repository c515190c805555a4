set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)

# one corner a session, so each view gets its own corner's clock-to-output
source flow/read_libs.tcl
read_db $::env(ODB)
set writing_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# timing model, extracted as the flow's own views are
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# parasitics with their couplings
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${level}_$corner.spef

