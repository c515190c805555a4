set corner $::env(CORNER)
set mode $::env(MODE)
set side [dict get {slow max fast min} $corner]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design l1c_top

# parasitics, the top's own and one copy of the partition's under each instance
set partitions [get_cells -filter "ref_name == l1c_part" *]
if {[llength $partitions] != 4} {
    error "[llength $partitions] partition instances in the top netlist, 4 expected"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PART_SPEF)
}

# the top's constraints as its sign-off wrote them out, in ns and fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(SDC)

# whole design, in ns
if {![llength [find_timing_paths -path_delay $side -group_path_count 1]]} {
    error "no constrained path for $side delay in mode $mode"
}
set wns [expr {[sta::worst_slack_cmd $side] / 1e-9}]
set tns [expr {[sta::total_negative_slack_cmd $side] / 1e-9}]
set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]

# endpoints inside the partitions, for comparison with each partition timed alone
set names [lmap partition $partitions {get_full_name $partition}]
set inside {}
foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] in $names} {
        lappend inside $pin
    }
}
set inner_wns none
foreach path [find_timing_paths -path_delay $side -to $inside -group_path_count 1] {
    set slack [expr {[$path slack] / 1e-9}]
    if {$inner_wns eq "none" || $slack < $inner_wns} {
        set inner_wns [format %.4f $slack]
    }
}

report_checks -path_delay $side -group_path_count 5 -fields {slew cap} -digits 4 > $::env(REPORT)
puts [format "FLAT %s %s %s wns_ns %.4f tns_ns %.4f failing %d partition_wns_ns %s" $mode $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $wns $tns $failing $inner_wns]
