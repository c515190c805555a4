set_thread_count $::env(THREADS)

# one corner a session, so each view gets its own corner's clock-to-output
source flow/read_libs.tcl
read_db $::env(RESULTS)/$::env(VIEW_SOURCE).odb
set writing_views 1
if {$::env(VIEW_SOURCE) ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $::env(VIEW_SOURCE)]} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name l1c_part_$::env(CORNER) -cell_name l1c_part $::env(RESULTS)/l1c_part_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/l1c_part.lef
}

# mean clock arrival at the core port registers, which the top aligns its own registers to
set registers {}
foreach cell [all_registers -edge_triggered] {
    dict set registers [get_full_name $cell] $cell
}
set port_registers {}
foreach cell [concat \
        [get_fanout -from [get_ports -filter "direction == input" {if_* ls_*}] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports -filter "direction == output" {if_* ls_*}] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
        dict set port_registers $name [dict get $registers $name]
    }
}
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [dict values $port_registers] -filter "is_clock"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
if {$count == 0} {
    error "views: no core port registers found"
}
set latency [open $::env(RESULTS)/l1c_part_$::env(CORNER).latency w]
puts $latency [format "%.1f %d" [expr {$sum / $count}] $count]
close $latency
puts [format "views: mean clock arrival at %d core port registers %.1f ps" $count [expr {$sum / $count}]]
