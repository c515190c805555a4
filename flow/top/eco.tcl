set out $::env(RESULTS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/read_corners.tcl
read_db $out/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_slack.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# extracted wires at both corners
# The platform gives M8 and M9 no resistance, so both take the extraction rules' values. The extraction
# annotates one corner only, so its result is written out and read back for each corner.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $out/5_2_route.spef
read_spef -corner slow $out/5_2_route.spef
read_spef -corner fast $out/5_2_route.spef
report_corner_slack before

source flow/closing.tcl
set before [net_pins $block]

remove_fillers
global_route -start_incremental

# test-control trees on the routed wires
# scan_en and test_mode are constant under case analysis in both modes, so the repair passes their trees over,
# and routed they left the write-combining buffer's line clock gates with 0.45 ns of slew at their test enables
# in sign-off (run S4). Their trees alone are repaired here, with case analysis lifted and every other net held,
# because repair_design on all nets of the routed top buffered 155 long wires and took TNS from -7.0 to -34.5 ns.
set test_nets {}
set frontier [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        dict set test_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $test_nets [$output getName]]} {
                lappend next $output
            }
        }
    }
    set frontier $next
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $test_nets [$net getName]] && ![$net isDoNotTouch]} {
        lappend held $net
    }
}
puts "eco: test-control nets [dict size $test_nets], [llength $held] nets held"
foreach net $held {
    $net setDoNotTouch 1
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach net $held {
    $net setDoNotTouch 0
}

# port buffers
# A repair for setup can take a port's buffer away (bist_run in run T18), which sign-off's port-buffer check
# refuses. Each port that has lost its buffer gets one again beside its pin, and keeps it.
set dbu [$block getDefUnits]
set restored {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk_core clk_fabric scan_en test_mode} || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {![llength $iterms]} {
        continue
    }
    set buffered [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
    if {$buffered} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set net [get_nets -of_objects [get_ports $name]]
    set buffer [insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R -location $location \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    set_dont_touch $net
    lappend restored $name
}
puts "eco: port buffers restored at [llength $restored] ports: $restored"

# hold repair on the routed wires, with the port buffers held
# repair_design on all nets is left out, for the reason above.
set hold_worst [worst_hold]
puts "eco: worst hold slack [format %.1f $hold_worst] ps"
# Hold alone is repaired here, and only where it misses. Setup repair on the routed top, and hold repair with
# a margin, moved hundreds of nets for no gain on the core inputs, and their new wires left over a thousand
# router violations at the band's centre. The core inputs miss setup and hold in some runs, since their window
# is narrower than the clock variation between the top's registers and the partitions, and hold is then
# closed at setup's expense. A margin of 5 ps keeps the repair from stopping a hair short of zero, as it
# did at -0.04 ps in run T10.
if {$hold_worst < 0} {
    repair_timing -hold -allow_setup_violations -hold_margin 5
}
# slew on the routed wires, net by net
# Nets whose pins exceed the slew limit on the routed wires (21 pins in the sign-off run S8, up to 0.62 ns
# against 0.32 ns, on the intake queues' line gate enables and the logic near them) are repaired alone, with
# every other net held, for the reason given above for the test-control trees.
report_check_types -max_slew -violators > $out/6_final.slew_before.txt
set slew_file [open $out/6_final.slew_before.txt]
set slew_text [read $slew_file]
close $slew_file
set slew_nets {}
foreach line [split $slew_text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pin] != 1} {
        error "eco: slew report names $pin_name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} {
        dict set slew_nets [[sta::sta_to_db_net $net] getName] 1
    }
}
if {[string match *VIOLATED* $slew_text] && [dict size $slew_nets] == 0} {
    error "eco: the slew report lists violations, and none was read"
}
set held {}
foreach net [$block getNets] {
    if {![dict exists $slew_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
        lappend held $net
    }
}
puts "eco: [dict size $slew_nets] nets over the slew limit, [llength $held] nets held"
if {[dict size $slew_nets]} {
    set before_slew [net_pins $block]
    foreach net $held {
        $net setDoNotTouch 1
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach net $held {
        $net setDoNotTouch 0
    }
    # The buffers that this repair adds are sized for slew, not for time: on a March test data net to the
    # west buffer memory they cost 300 ps of setup (run T28). Setup is repaired on the nets that the slew
    # repair made or changed, with every other net held.
    set slew_touched {}
    dict for {name pins} [net_pins $block] {
        if {![dict exists $before_slew $name] || [dict get $before_slew $name] ne $pins} {
            dict set slew_touched $name 1
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {![dict exists $slew_touched [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
            lappend held $net
        }
    }
    puts "eco: setup repair on [dict size $slew_touched] nets of the slew repair, [llength $held] nets held"
    foreach net $held {
        $net setDoNotTouch 1
    }
    repair_timing -setup -skip_pin_swap
    foreach net $held {
        $net setDoNotTouch 0
    }
}

detailed_placement
check_placement

set touched [drop_changed_wires $block $before]
puts "eco: $touched nets touched"

# the router goes on from the wires that are left
global_route -end_incremental
global_connect
if {$touched} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
global_connect

# rounds of repair on extracted wires
# Each round repairs setup, hold and the limits on freshly extracted wires, routes the changed nets and is kept
# only if it gains. The command is the layout tool's own, so it stands in the tool's folder.
source $::env(ECO_ROUNDS)

# closing rounds on the wires as sign-off extracts them
close_on_extracted $block 6_final 6 2 {-bottom_routing_layer M2 -top_routing_layer M7 -verbose 1}

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* \
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
drt::check_drc -output_file $out/6_final.drc.rpt

# placement regions
# The regions only guide placement. Where a partition's drop-point region meets a memory's select region
# or a pair's key region they overlap, and sign-off's placement check takes a member of one lying in the
# other as misplaced, so they are dropped once placement is final.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $out/6_final.v
report_design_area
