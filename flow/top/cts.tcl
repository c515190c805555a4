set out $::env(RESULTS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/read_corners.tcl
read_db $out/3_ports.odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/corner_slack.tcl
# The tree is balanced with the resistance of M4 and M5, on which it will be routed. With the
# kit's mean clock wire and clock routes allowed down to M2, the skew grew from 25 to over 150 ps
# at global route.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set block [ord::get_db_block]

# buffer memories leave the tree
# The builder would put them on a macro tree of their own, clocked well before the registers that
# feed them, so each is taken off the clock and later joins the leaf net of its nearest register.
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach iterm [$net getITerms] {
        set sink [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} {
            continue
        }
        lassign [$sink getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $iterm
        }
    }
    if {$nearest eq ""} {
        error "cts: [$inst getName] has no register on [$net getName]"
    }
    $clock_pin disconnect
    lappend memories $clock_pin $nearest
    puts "cts: [$inst getName] will join the clock of [[$nearest getInst] getName]"
}

# clk_core distribution
# The tree builder builds the band's tree from the clock port, with the partitions taken off the clock.
# The partitions' clock pins then hang from a balanced spine of their own, laid out here just below the
# partitions: a root midway between the two middle partition pins, fed from the port, a node midway
# between each pair of pins, reached over a run of repeaters, and a run on to a tap under each pin. The band's tree waits
# behind a chain of buffers at its root until its registers arrive, on average at the slow corner, with
# the partitions' core port registers, whose mean arrival behind the pin comes from the partition's views.
# A band one stage ahead (run T9) gave the inputs more hold to pad at the fast corner, and a core input
# then missed setup by 58 ps behind five hold buffers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]
set core_net [[$block findBTerm clk_core] getNet]
proc clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}
proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}
set part_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "l1c_part"} {
        lappend part_pins $iterm
        $iterm disconnect
    }
}
if {[llength $part_pins] != 4} {
    error "cts: [llength $part_pins] partition clock pins, not 4"
}
set part_pins [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $part_pins]

# band tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 25
set band_roots [lmap iterm [$core_net getITerms] {$iterm getInst}]

# partition spine
# Every segment of the spine is a repeater driving at most 45 um of wire, so its delay is set by
# cells, as the band's tree is, and scales with them from the slow to the fast corner. Driven over
# 133 um a stage, the spine's wires took the partitions' pins 0.615 times as long at FF as at SS, against
# 0.548 for the band's registers, and the core inputs missed hold at FF by 27.6 ps in sign-off (run R1).
set spine_segment [expr {45.0 * $dbu}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set part_bottom [$core_box yMax]
foreach iterm $part_pins {
    set part_bottom [expr {min($part_bottom, [[[$iterm getInst] getBBox] yMin])}]
}
set spine_y [expr {$part_bottom - round(6.0 * $dbu)}]
set pin_x [lmap iterm $part_pins {lindex [$iterm getAvgXY] 1}]
set root_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set spine_root [clock_buffer clock_spine_root BUFx12f_ASAP7_75t_R $root_x $spine_y]
[$spine_root findITerm A] connect $core_net
# a run of repeaters from x0 to x1, evenly spaced, the last one at x1; returns the last
proc spine_run {name driver x0 x1 y segment} {
    set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $segment)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
        set buffer [clock_buffer ${name}_$stage BUFx12f_ASAP7_75t_R $x $y]
        [$buffer findITerm A] connect [output_net $driver]
        set driver $buffer
    }
    return $driver
}
set taps {}
foreach pair {0 1} name {west east} {
    set first [lindex $pin_x [expr {2 * $pair}]]
    set second [lindex $pin_x [expr {2 * $pair + 1}]]
    set node_x [expr {($first + $second) / 2}]
    set node [spine_run clock_spine_$name $spine_root $root_x $node_x $spine_y $spine_segment]
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set iterm [lindex $part_pins $index]
        set tap [spine_run clock_partition_tap_$index $node $node_x [lindex $pin_x $index] \
            [expr {$spine_y + round(2.0 * $dbu)}] $spine_segment]
        $iterm connect [output_net $tap]
        lappend taps $tap
    }
}
puts "cts: partition spine rooted at [format %.1f [expr {$root_x / double($dbu)}]] um, taps under [llength $taps] pins"

# alignment
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
set latency_file [open $::env(PART_LATENCY_SLOW)]
set part_latency [lindex [read $latency_file] 0]
close $latency_file
set band_pins [get_pins -of_objects [get_cells -filter "ref_name != l1c_part" [all_registers -clock clk_core -edge_triggered]] \
    -filter "is_clock"]
set part_clock_pins [get_pins -hierarchical */clk_core]
set head_x [lindex [[lindex $band_roots 0] getLocation] 0]
set head_y [lindex [[lindex $band_roots 0] getLocation] 1]
# The routed band's tree comes out faster than this estimate and the spine a little slower, so on extracted
# wires the partitions' port registers stood 37 to 42 ps later against the band's mean than they did here
# (runs T18 and T20: +10 to +47 ps and +14 to +56 ps), which cost the core inputs hold. Aligned 40 ps further
# on, the core outputs took hold buffers instead and missed setup by 61 ps (run T24), so the loop stops 20 ps
# further on than at alignment, once the partitions are at least 8 ps ahead of the band here.
set aim [expr {12.0 - 20.0}]
set delays {}
for {set stage 0} {$stage < 40} {incr stage} {
    set band [mean_arrival $band_pins]
    set part [expr {[mean_arrival $part_clock_pins] + $part_latency}]
    puts [format "cts: alignment stage %d band %.1f partitions %.1f ps" $stage $band $part]
    if {$part - $band < $aim} break
    set delay [clock_buffer clock_band_delay_$stage BUFx4f_ASAP7_75t_R [expr {$head_x - ($stage + 1) * 2 * $dbu}] $head_y]
    foreach root $band_roots {
        [$root findITerm A] disconnect
        [$root findITerm A] connect [output_net $delay]
    }
    [$delay findITerm A] connect $core_net
    set band_roots [list $delay]
    lappend delays $delay
    estimate_parasitics -placement
}
puts [format "cts: %d delay stages; band %.1f against partitions %.1f ps at the slow corner" [llength $delays] $band $part]

# Each memory's clock pin gets a buffer of its own beside its register's leaf buffer, as strong and fed from
# the same net. Hung on the leaf itself, it slowed that leaf's edges to 71 ps at the typical corner.
foreach {clock_pin register_pin} $memories {
    set leaf_buffer [[[$register_pin getNet] getFirstOutput] getInst]
    set name memory_clock_[[$clock_pin getInst] getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
}

# useful skew for partition 0's store link registers
# Their inputs come over the longest wire of the top, from partition 0's pins at the band's west end to
# beside its intake queue near the east memory, while their outputs reach the queue over a few microns:
# -61.7 ps in and +186.7 ps out in run T25. Three stages on their leaf clock move that slack across.
set skewed {}
foreach inst [$block getInsts] {
    if {[string match {g_link_drop\[0\].store_*} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
        set clock_pin [$inst findITerm CLK]
        dict lappend skewed [[$clock_pin getNet] getName] $clock_pin
    }
}
if {[dict size $skewed] == 0} {
    error "cts: no store link registers of partition 0 found"
}
set chain_count 0
dict for {net_name pins} $skewed {
    set leaf_net [$block findNet $net_name]
    set leaf_master [[[$leaf_net getFirstOutput] getInst] getMaster]
    set location [[[lindex $pins 0] getInst] getLocation]
    set driver_net $leaf_net
    foreach stage {0 1 2} master [list BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_R [$leaf_master getName]] {
        set buffer [clock_buffer clock_store_skew_${chain_count}_$stage $master {*}$location]
        [$buffer findITerm A] connect $driver_net
        set driver_net [output_net $buffer]
    }
    foreach pin $pins {
        $pin disconnect
        $pin connect $driver_net
    }
    incr chain_count
}
puts "cts: [llength [concat {*}[dict values $skewed]]] store link registers of partition 0 behind $chain_count skew chains"

# timing repair with the port budgets at the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/4_cts.skew.txt
report_corner_slack 4_cts
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $out/4_cts.setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $out/4_cts.hold_$corner.txt
}
report_design_area

write_db $out/4_cts.odb
