set_thread_count $::env(THREADS)

source flow/read_corners.tcl
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_slack.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set block [ord::get_db_block]

# extracted wires at both corners
# The extraction annotates one corner only, which left the fast corner's hold a few ps better than sign-off's,
# so its result is written out and read back for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $::env(RESULTS)/5_2_route.spef
read_spef -corner slow $::env(RESULTS)/5_2_route.spef
read_spef -corner fast $::env(RESULTS)/5_2_route.spef
report_corner_slack before

# pins and places of every net, to find the nets that the repair touches
proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set before [net_shapes $block]

# repair on the routed wires
# Sign-off's extraction reads the inputs' hold a few ps worse than this one, so hold keeps a 10 ps margin,
# and it read setup 23 ps worse on the last whole run, so setup keeps 25 ps.
# The test-control trees are constant under case analysis, which is lifted for the electrical repair as at placement.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -hold -setup_margin 25 -hold_margin 10
detailed_placement
check_placement

set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "nets touched by the repair: $touched"

# the router goes on from the wires that are left
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
if {$touched} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $::env(RESULTS)/6_final.drc.rpt -verbose 1
} else {
    file copy -force $::env(RESULTS)/5_2_route.drc.rpt $::env(RESULTS)/6_final.drc.rpt
}
global_connect

report_corner_slack after
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $::env(RESULTS)/6_final.v
report_design_area
