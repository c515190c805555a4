set_thread_count $::env(THREADS)

source flow/read_corners.tcl
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_slack.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_dont_use $dont_use
set block [ord::get_db_block]

# extracted wires at both corners
# The extraction annotates one corner only, which left the fast corner's hold a few ps better than sign-off's,
# so its result is written out and read back for each corner.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_spef $::env(RESULTS)/5_2_route.spef
read_spef -corner slow $::env(RESULTS)/5_2_route.spef
read_spef -corner fast $::env(RESULTS)/5_2_route.spef
report_corner_slack before

source flow/closing.tcl
set before [net_pins $block]

# repair on the routed wires
# Hold keeps a 12 ps margin, because sign-off read the partition's hold 10 ps worse than the final report
# (runs S5 and N6), and the final report reads up to 6 ps worse than this repair, whose rerouted nets it sees
# extracted (run N10). Setup keeps 25 ps, since sign-off read it 23 ps worse than the flow in run S2.
# The test-control trees are constant under case analysis, which is lifted for the electrical repair as at placement.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 25
# Hold is padded here with the kit's delay cells, which the flow otherwise bars with the other small cells.
# They give several times a buffer's delay for their area, where pads of buffers took the partition past
# its 63% (runs N17 and N23).
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 12
set_dont_use {HB*xp67_ASAP7_75t_*}
detailed_placement
check_placement

set touched [drop_changed_wires $block $before]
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

# closing rounds on the wires as sign-off extracts them
set fill {filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}; global_connect}
lassign [close_on_extracted $block 6_final 4 2 {-bottom_routing_layer M2 -top_routing_layer M6 -verbose 1} $fill] clean changed
if {$changed} {
    drt::check_drc -output_file $::env(RESULTS)/6_final.drc.rpt
}

# cuts between the tag macros' M4 pins and their straps
# The tag macros' M4 supply pins are 96 nm high, and pdngen's cuts to the 0.216 um straps fill that height with
# M4, an even multiple of M4's 24 nm minimum width, which the deck's rule M4.W.3 forbids (the macros' own pins
# are not drawn in their layout). M4 beyond the pin would cross the macro's obstruction, so each such cut is
# redrawn as one row of cut with M4 of 72 nm, three times the minimum, inside the pin. This is done on the
# final layout, which keeps the grid that placement and routing saw; the new cuts lie inside the old ones.
set tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set tag_via [odb::dbVia_create $block tag_via45_216_72]
odb::dbBox_create $tag_via [$tech findLayer M4] -108 -36 108 36
odb::dbBox_create $tag_via [$tech findLayer V4] -108 -12 108 12
odb::dbBox_create $tag_via [$tech findLayer M5] -108 -12 108 12
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        set cuts {}
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            if {$via ne "NULL" && [string match via4_5_216_96_* [$via getName]]} {
                lappend cuts $sbox
            }
        }
        foreach sbox $cuts {
            lassign [$sbox getViaXY] x y
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire $tag_via $x $y STRIPE
            incr count
        }
    }
}
puts "tag macro cuts redrawn with 72 nm of M4: $count"
if {!$count} {
    error "eco: no cuts between the tag macros' M4 pins and their straps"
}

write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $::env(RESULTS)/6_final.v
report_design_area
