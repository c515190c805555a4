set_thread_count $::env(THREADS)

source flow/read_corners.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_slack.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# layers and capacity
# The congestion map at a flat adjustment showed its overflow at the channel mouths on M3 and M6 and under
# the key band. M2 keeps room for pin access, and the upper layers give all their tracks to the long way buses.
# M3 keeps 15% of its tracks back. At 20% the mouth of the first data cache channel at the row gap ended one
# vertical track over after repair in runs N24 and N25, and detailed routing has ended every run with no violation.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M6 0.0
file delete $::env(RESULTS)/5_1_grt.congestion.rpt $::env(RESULTS)/5_1_grt.repaired.congestion.rpt
global_route -congestion_report_file $::env(RESULTS)/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack routed

# antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing today and stays for a change of kit.
repair_antennas
check_antennas

# repair on the global routes
global_route -start_incremental
repair_design
# hold is padded after routing, with delay cells
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_1_grt.repaired.congestion.rpt
check_placement

# overflow
# The router goes on past the adjusted capacity and reports those edges alone. An edge that still has free
# tracks is left to the detailed router, and one with more wires than tracks stops the flow here.
foreach name {5_1_grt.congestion.rpt 5_1_grt.repaired.congestion.rpt} {
    if {![file exists $::env(RESULTS)/$name]} continue
    set file [open $::env(RESULTS)/$name]
    set over 0
    set within 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
        if {$usage > $capacity} {
            incr over
        } else {
            incr within
        }
    }
    close $file
    puts "$name: $over gcell edges over their tracks, $within over the adjusted capacity only"
    if {$over || !($over + $within)} {
        error "$name: $over gcell edges over their tracks, or a report that cannot be read"
    }
}

estimate_parasitics -global_routing
report_corner_slack repaired
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/5_1_grt.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/5_1_grt.hold.txt
report_design_area

write_db $::env(RESULTS)/5_1_grt.odb
