set_thread_count $::env(THREADS)

source flow/read_libs.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# input pin nets
# Timing-driven placement buffers long nets itself, and on 46 data inputs its buffers stopped the port buffer
# from going in, so those pins drove wires of up to 60 um into the way pairs, which the top could not pad for
# hold (probe P2). The pin nets are held through placement and freed for the port buffers. Inputs that reach a
# clock gate's enable stay free throughout, because that path is the partition's tightest and holding its
# buffer cost it 30 ps.
set gate_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pin [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only] {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} {
            lappend gate_inputs [get_full_name $pin]
        }
    }
}
set gate_inputs [lsort -unique $gate_inputs]
puts "inputs to clock gate enables, not held: $gate_inputs"
set pin_nets [get_nets -of_objects [delete_from_list [all_inputs] [get_ports [concat clk_core scan_en test_mode scan_in* $gate_inputs]]]]
set_dont_touch $pin_nets

# first placement, then the chains by location
# With the core ports at 450 ps, the channel mouths at the row gap ended a track or two over at 0.60,
# so the placement spreads the channel logic further and heeds the routing estimate.
set placement_options {-timing_driven -routability_driven -density 0.56}
global_placement {*}$placement_options
set scan_chains {clk_core {0 1 2 3 4 5 6 7}}
source flow/scan_stitch.tcl
global_placement -incremental {*}$placement_options

# electrical repair
estimate_parasitics -placement
unset_dont_touch $pin_nets
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# input port buffers
# Each data input's port buffer and pin net are held from here on, so that no repair hangs logic on the pin.
set input_nets [get_nets -of_objects [delete_from_list [all_inputs] [get_ports [concat clk_core scan_en test_mode $gate_inputs]]]]
set_dont_touch $input_nets
set_dont_touch [get_cells -of_objects [get_pins -of_objects $input_nets -filter "direction != internal"]]

# the outputs drive the wires across the top, which the partition's own slack does not see
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_R

# room for the port buffers
# The port buffers go in at their pins after placement, and with every input buffered the rows under the
# load/store port ended a track over at the first global route. The logic is spread again around them, with
# the buffers held in place.
set port_buffers {}
foreach net [get_nets -of_objects [concat [all_inputs] [all_outputs]]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction != internal"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
            lappend port_buffers $inst
        }
    }
}
set port_buffers [lsort -unique $port_buffers]
puts "port buffers held for the spreading: [llength $port_buffers]"
foreach inst $port_buffers {
    $inst setPlacementStatus FIRM
}
global_placement -incremental {*}$placement_options
foreach inst $port_buffers {
    $inst setPlacementStatus PLACED
}

# Case analysis holds the test controls constant, and repair skips constant nets, so it is lifted for this
# repair alone to let the scan-enable and test-mode trees meet the slew limit that sign-off holds them to.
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
check_setup -verbose
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/3_place.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS)/3_place.electrical.txt
report_worst_slack -max
report_tns
report_design_area

# threshold mix, without macros, taps and fill
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    regexp {_([A-Z]+)$} [$master getName] -> flavour
    dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    puts [format "threshold %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
