set out $::env(RESULTS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/read_libs.tcl
read_verilog $::env(NETLIST)
link_design l1c_top

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# outline from the partition's own size
set part_master [[ord::get_db] findMaster l1c_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]
set channel 12.0
set edge 5.0
# The buffer memories stand at the two ends of the band, under the outer corners of the end partitions,
# which keep their pins clear of them. No wire of the band then has to cross a memory, where only M6
# runs east-west, so the band is sized by its logic and routing.
set band 54.0
set halo 2.0
set core_margin 1.08
set south_margin 2.0
# the core ports' buffers sit in a few rows between the partitions and the north edge
set port_rows 5
set north_margin [expr {$core_margin + $port_rows * 0.27 + $halo}]
set die_width [snap [expr {4 * $part_width + 3 * $channel + 2 * $edge}] 0.432]
set die_height [snap [expr {$part_height + $band + $north_margin + $south_margin}] 0.27]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/tracks.tcl
puts "floorplan: die $die_width x $die_height um, partition $part_width x $part_height um"

# partitions, each under the core whose ports it serves
set part_y [snap [expr {$die_height - $north_margin - $part_height}] 0.192]
set part_step [expr {floor(($part_width + $channel) / 0.432) * 0.432}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "l1c_part"} {
        continue
    }
    set net [[$inst findITerm if_req_valid] getNet]
    if {![regexp {^core(\d)_} [[lindex [$net getBTerms] 0] getName] -> core]} {
        error "floorplan: [$inst getName] if_req_valid is not on a core port"
    }
    set x [expr {[snap $edge 0.432] + $core * $part_step}]
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
    puts "floorplan: [$inst getName] serves core $core at $x $part_y"
}

# buffer memories upright at the band's two ends, pin edges facing the logic between them
set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend buffers $inst
    }
}
if {[llength $buffers] != 2} {
    error "floorplan: expected two fakeram7_64x256 buffers, found [llength $buffers]"
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
set centre [expr {$die_width / 2.0}]
# the memories' M4 pins lie 0.012 um above a multiple of 0.048, so the origin goes on a common
# multiple of the M4 track pitch and the row height to put every pin on a track
set buffer_y [snap [expr {$south_margin + 0.5}] 2.16]
set west [lindex $buffers 0]
set east [lindex $buffers 1]
set buffer_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
# all pins are on the left edge in R0, so the west macro is mirrored to face east
place_macro -macro_name [$west getName] -orientation MY -exact \
    -location [list [snap $edge 0.432] $buffer_y]
place_macro -macro_name [$east getName] -orientation R0 -exact \
    -location [list [snap [expr {$die_width - $edge - $buffer_width}] 0.432] $buffer_y]
puts "floorplan: [$west getName] at the west end, [$east getName] at the east end"

# keep-outs
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    $blockage setSoft 0
}

# rows and taps
# rows beside the partitions are removed to keep the channels for routing alone
cut_rows -halo_width_x $halo -halo_width_y $halo
set band_top [expr {round(($part_y - $halo) * $dbu)}]
set port_rows_bottom [expr {round(($part_y + $part_height + $halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_top && [$box yMin] < $port_rows_bottom} {
        odb::dbRow_destroy $row
    }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ports wired to one partition pin sit on the die edge straight across from it
# (core ports north, the partitions' scan chains south)
set straight {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set iterm [lindex [$net getITerms] 0]
    set part [$iterm getInst]
    if {[[$part getMaster] getName] ne "l1c_part"} {
        continue
    }
    set box [$iterm getBBox]
    set part_box [$part getBBox]
    set north [expr {[$box yMax] + [$box yMin] > [$part_box yMax] + [$part_box yMin]}]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
    place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] \
        -location [list $x [expr {$north ? $die_height : 0}]] -pin_size [list $width 0.192] -force_to_die_boundary
    lappend straight [$bterm getName]
}
foreach bterm [$block getBTerms] {
    if {[string match core* [$bterm getName]] && [$bterm getName] ni $straight} {
        error "floorplan: [$bterm getName] reaches no single partition pin"
    }
}

# fabric, message link, error, test and clock pins on the south edge under the band's centre
set south_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $straight && [$bterm getSigType] ni {POWER GROUND}} {
        lappend south_pins [$bterm getName]
    }
}
set south_span 200.0
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {$centre - $south_span / 2}]-[expr {$centre + $south_span / 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

# scan flops
source flow/scan_swap.tcl

# drop-point regions
# Each partition's key and control registers stand in the band right under it, and each pair's key words
# under the channel between its two partitions, so that the wires from them into the partitions stay short.
# The registers of the store links and miss channels are left to the placer, but for partition 0's store
# link, which is held below. Held under the partitions, they drew the west intake queue out over 640 um, and
# its head paths missed by 341 ps at global route (run T19). Held midway between a partition's pins and the
# write-combining buffer's memory, for partitions 0 to 3, 0 to 2 or 0 alone, they changed the band's
# placement, and other paths of the band missed by up to 182 ps (runs T22 and T23), or the repair after
# routing left 13 router violations (run T26), on the RTL of those runs.
# The regions are made after the scan swap, which replaces the flops that they hold.
set parts {}
foreach index {0 1 2 3} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "l1c_part" && [string match "g_part*\\\[$index\\\]*" [string map {\\ {}} [$inst getName]]]} {
            lappend parts $inst
        }
    }
}
if {[llength $parts] != 4} {
    error "floorplan: found [llength $parts] partitions by index, not 4"
}
set drop_depth [expr {round(16.0 * $dbu)}]
set drop_top [expr {round(($part_y - $halo) * $dbu)}]
set key_bits 0
foreach inst [$block getInsts] {
    if {[regexp {^key_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
        incr key_bits
    }
}
set key_bits [expr {$key_bits / 2}]
set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(key_valid|ctl_sweep_req|ctl_sweep_rekey)\[(\d+)\]} $name -> signal bit]} {
        dict lappend members part$bit $inst
    } elseif {[regexp {^(ctl_sweep_cache|ctl_lock_en)\[(\d+)\]} $name -> signal bit]} {
        dict lappend members part[expr {$bit / 2}] $inst
    } elseif {[regexp {^key_index\[(\d+)\]} $name -> bit]} {
        dict lappend members pair[expr {$bit / 4}] $inst
    } elseif {[regexp {^key_data\[(\d+)\]} $name -> bit]} {
        dict lappend members pair[expr {$bit / $key_bits}] $inst
    }
}
foreach part $parts index {0 1 2 3} {
    set box [$part getBBox]
    dict set drop_boxes part$index [list [$box xMin] [expr {$drop_top - $drop_depth}] [$box xMax] $drop_top]
}
foreach pair {0 1} {
    set west [[lindex $parts [expr {2 * $pair}]] getBBox]
    set east [[lindex $parts [expr {2 * $pair + 1}]] getBBox]
    set reach [expr {round(60.0 * $dbu)}]
    dict set drop_boxes pair$pair [list [expr {[$west xMax] - $reach}] [expr {$drop_top - $drop_depth}] \
        [expr {[$east xMin] + $reach}] $drop_top]
}
proc hold_in_region {block name box members} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: region $name holds [llength $members] cells"
}
dict for {name box} $drop_boxes {
    if {![dict exists $members $name]} {
        error "floorplan: no drop-point registers for $name"
    }
    hold_in_region $block drop_$name $box [dict get $members $name]
}

# partition 0's store link
# Its drop-point registers are held midway between the partition's store pins and the write-combining
# buffer's memory at the east end. Left free, they stood beside the intake queue, 575 um from the pins, and
# the slew repair after routing strung that one wire with buffers until it missed setup by 280 ps (run T41).
set link_pins {}
foreach iterm [[lindex $parts 0] getITerms] {
    if {[string match st_* [[$iterm getMTerm] getName]]} {
        lappend link_pins [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
}
set wcb_memory {}
foreach inst $buffers {
    if {[string match u_wcb.* [$inst getName]]} {
        lappend wcb_memory $inst
    }
}
if {![llength $link_pins] || [llength $wcb_memory] != 1} {
    error "floorplan: partition 0 store pins ([llength $link_pins]) or the write-combining buffer's memory not found"
}
set link_centre [expr {([tcl::mathop::+ {*}$link_pins] / [llength $link_pins] + [[[lindex $wcb_memory 0] getBBox] xMin]) / 2}]
set reach [expr {round(30.0 * $dbu)}]
set link_registers {}
foreach inst [$block getInsts] {
    if {[string match {g_link_drop\[0\].store_*} [string map {\\ {}} [$inst getName]]]} {
        lappend link_registers $inst
    }
}
hold_in_region $block link_part0 [list [expr {$link_centre - $reach}] [[$block getCoreArea] yMin] \
    [expr {$link_centre + $reach}] [expr {$drop_top - $drop_depth}]] $link_registers

# march test engine
# The engine drives both buffer memories, one at each end of the band, so its registers are held at the
# band's middle. Left free, it stood nearer the west memory, and its paths to the east one missed by 115 ps
# (run T10).
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set reach [expr {round(40.0 * $dbu)}]
set march {}
foreach inst [$block getInsts] {
    if {[string match u_bist.* [$inst getName]]} {
        lappend march $inst
    }
}
hold_in_region $block march [list [expr {$middle - $reach}] [[$block getCoreArea] yMin] [expr {$middle + $reach}] \
    [expr {$drop_top - $drop_depth}]] $march

# memory input selects
# Each buffer memory's inputs come straight from a select between its own logic and the march test
# engine, which serves both memories from the band's middle. Those select cells are held beside the
# memory's pin edge, so the engine reaches each memory over a few wide nets rather than over a wire for
# each of the 256 data bits, which had left its paths to the east memory 156 ps short (run T2).
set reach [expr {round(40.0 * $dbu)}]
foreach memory $buffers facing {east west} {
    set box [$memory getBBox]
    set margin [expr {round($halo * $dbu)}]
    if {$facing eq "east"} {
        set select_box [list [expr {[$box xMax] + $margin}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } else {
        set select_box [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMin] - $margin}] [$box yMax]]
    }
    set inputs [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"]
    set selects {}
    foreach cell [get_fanin -to $inputs -levels 1 -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || $inst eq $memory || [[$inst getMaster] isSequential]} continue
        lappend selects $inst
    }
    hold_in_region $block select_$facing $select_box $selects
}

write_db $out/2_1_floorplan.odb
