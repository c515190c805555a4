set out $::env(RESULTS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/read_libs.tcl
read_db $out/2_2_grid.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# core ports get their buffers after placement, in the rows north of the partitions, so their
# wires are left alone here
set_dont_touch [get_nets -of_objects [get_ports core*]]

# first placement, then the top's own chains by location
# The band's centre holds most of the logic under only three horizontal signal layers, so cells are
# spread thin and padded by a site each side to keep global routing out of overflow there.
set placement_options {-timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1}
global_placement {*}$placement_options
set scan_chains {clk_core {32 33 34} clk_fabric {35}}
source flow/scan_stitch.tcl
global_placement -incremental {*}[lsearch -all -inline -not -exact $placement_options -timing_driven]

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# Case analysis holds the test controls constant and repair skips constant nets, which left the test-mode
# wire to the partitions at 1.06 ns of slew, so it is lifted for this repair alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/3_place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place.electrical.txt
report_worst_slack -max -digits 1
report_wns
report_tns
report_design_area

write_db $out/3_place.odb
write_def $out/3_place.def
