set_thread_count $::env(THREADS)

source flow/read_corners.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_slack.tcl
set_routing_layers -signal M2-M6 -clock M2-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# the tree is routed on M5, whose resistance is well under the platform's clock estimate
set_wire_rc -clock -layer M5

# memories off the tree
# Left on the clock, the memories would get a macro tree of their own, clocked well ahead of the registers.
# They are taken off here and hung on the nearest register leaf once the tree stands.
set block [ord::get_db_block]
set clock_ports [get_property [all_clocks] sources]
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
        if {[[lindex [$net getBTerms] 0] getName] in [get_full_name $clock_ports]} {
            lappend memory_pins $iterm
            $iterm disconnect
        }
    }
}
puts "memory clock pins off the tree: [llength $memory_pins]"

# A skew limit of 30 ps left the tree no tighter than this one and cost a third more hold buffers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 70 -apply_ndr half

# memories on the register tree
# Only leaves reached from the port through buffers alone are taken, so that no memory lands behind a clock gate.
set ungated {}
set frontier [lmap port $clock_ports { [$block findBTerm [get_full_name $port]] getNet }]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        dict set ungated [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $ungated [$output getName]]} {
                lappend next $output
            }
        }
    }
    set frontier $next
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $ungated [$net getName]]} {
        lappend leaves [list {*}[$inst getLocation] $net]
    }
}
# Each memory's clock pin loads 25 fF, so it gets a buffer of its own beside the leaf's, as strong and fed
# from the same net, rather than sharing the leaf, whose slew then broke the limit. Placed at the memory's
# pins instead, the buffers crowded the channel mouths and global routing overflowed.
set count 0
foreach iterm $memory_pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set distance 1e12
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $net
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set name memory_clock_[incr count]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
}
puts "memory clock pins on register leaves: [llength $memory_pins]"

# clock gates of the data cache's request queues
# A gate whose enable comes straight from ls_req_valid is clocked about 300 ps ahead of the mean, with its
# queue registers' own tree behind it, and at the 450 ps port budget its enable missed by about 2 ps (run N9).
# Clocking the gate one buffer later (N6) met that path but took its registers past the port skew limit.
# The gate takes the super-low threshold flavour, whose enable setup is about 22 ps shorter at SS, and stays
# where the tree put it. The instruction cache's gates keep theirs: their enables meet the budget, and the
# faster gate took their registers 56 ps ahead of the mean (N20).
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set sources [get_fanin -to [get_pins [$inst getName]/ENA] -startpoints_only]
    if {![llength [lsearch -all -inline -glob [lmap pin $sources {get_full_name $pin}] ls_*]]} continue
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_SL flavour
    $inst swapMaster [[ord::get_db] findMaster $flavour]
    incr count
}
puts "data cache request queue gates in the super-low threshold flavour: $count"

# port buffers
# Each port buffer and its port net are held from here on, so that no repair hangs logic on the pin itself, as
# the repairs after the tree did on if_req_addr[22] in run N13, or turns the buffer into a delay cell.
# The clock and the test controls have no port buffer.
set port_nets [get_nets -of_objects [concat [delete_from_list [all_inputs] [get_ports {clk_core scan_en test_mode}]] [all_outputs]]]
set_dont_touch $port_nets
set_dont_touch [get_cells -of_objects [get_pins -of_objects $port_nets -filter "direction != internal"]]

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corner_slack tree
report_clock_skew

# request queue gates level with the port registers
# The tree builder sets each request queue gate at a depth of its own. In run N32 two of the data cache's four
# came one buffer short, which clocked their registers up to 63 ps ahead of the mean of the port registers,
# against sign-off's port skew limit of 47.6 ps. A gate whose registers come more than 15 ps early gets buffers
# in front of its clock pin, up to three, which also leave its enable from ls_req_valid that much more time.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc gated_clock_pins {gate} {
    set pins {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins [get_pins [$inst getName]/CLK]
                }
            }
        }
        set frontier $next
    }
    return $pins
}
set core_ports [get_ports {if_* ls_*}]
set port_cells [concat \
    [get_fanout -from [get_ports -filter "direction == input" $core_ports] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports -filter "direction == output" $core_ports] -startpoints_only -only_cells]]
set port_clock_pins [get_pins -of_objects [lsort -unique [lmap cell $port_cells {get_full_name $cell}]] -filter "is_clock"]
set port_mean [mean_arrival $port_clock_pins]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![string match u_dcache.g_queue* [$inst getName]] && ![string match u_icache.g_queue* [$inst getName]]} continue
    set pins [gated_clock_pins $inst]
    if {![llength $pins]} continue
    set added 0
    while {[set early [expr {$port_mean - [mean_arrival $pins]}]] > 15 && $added < 3} {
        set location [lmap value [$inst getLocation] {expr {$value / double([$block getDefUnits])}}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/CLK] -location $location \
            -buffer_name queue_gate_delay -net_name queue_gate_clock
        incr added
        estimate_parasitics -placement
    }
    puts [format "queue gate %s: %d buffers, registers %.1f ps ahead of the port mean %.1f ps" [$inst getName] $added $early $port_mean]
}

# repair at both corners
# Hold is repaired with a margin, since the memory inputs need 50 ps of hold at every corner. The repair after
# routing pads the rest with delay cells, which take less area than these buffers (runs N17 and N23).
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_slack repaired
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/4_cts.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/4_cts.hold.txt
report_design_area

write_db $::env(RESULTS)/4_cts.odb
