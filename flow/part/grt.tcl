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
# The router keeps its markers in the database and writes them again into a later report, so each route's
# markers are counted as it ends and cleared before the next, and a route that stores none has no edge over.
proc route_markers {clear} {
    set count 0
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "Global route"} {
            set count [llength [$category getAllMarkers]]
            if {$clear} {
                odb::dbMarkerCategory_destroy $category
            }
        }
    }
    return $count
}
file delete {*}[glob -nocomplain $::env(RESULTS)/5_1_grt.*congestion.rpt]
global_route -congestion_report_file $::env(RESULTS)/5_1_grt.congestion.rpt -verbose
set first_markers [route_markers 1]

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
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_1_grt.incremental.congestion.rpt
route_markers 1
check_placement

# a whole route after the repair
# The incremental route keeps the wires of untouched nets, and with every port buffered it left the mouth of the
# first data cache channel at the row gap one vertical track over (run N31), where a whole route of the same
# placement had none. Routing every net again lets the others move off that edge.
global_route -congestion_report_file $::env(RESULTS)/5_1_grt.repaired.congestion.rpt -verbose
set repaired_markers [route_markers 0]

# overflow
# The router goes on past the adjusted capacity and reports those edges alone. An edge whose usage stays within
# the capacity that the report gives is left to the detailed router, and one beyond it stops the flow here.
foreach {name expected} [list 5_1_grt.congestion.rpt $first_markers 5_1_grt.repaired.congestion.rpt $repaired_markers] {
    set path $::env(RESULTS)/$name
    if {$expected == 0} {
        puts "$name: the route stored no congestion marker"
        continue
    }
    if {![file exists $path]} {
        error "$name: no congestion report"
    }
    set file [open $path]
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
    puts "$name: $over gcell edges over the report's capacity, $within over the adjusted capacity only"
    if {$over || !($over + $within) || $over + $within != $expected} {
        error "$name: $over gcell edges over the report's capacity, or a report that does not match the route"
    }
}

estimate_parasitics -global_routing
report_corner_slack repaired
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/5_1_grt.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/5_1_grt.hold.txt
report_design_area

write_db $::env(RESULTS)/5_1_grt.odb
