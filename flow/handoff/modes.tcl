set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT)

# the mode's constraints on the slow corner's parasitics, written out with the port references resolved
source flow/read_libs.tcl
read_db $::env(ODB)
read_spef $out/${level}_slow.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $out/${level}_$mode.sdc
