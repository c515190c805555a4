set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/read_libs.tcl
read_verilog $::env(RESULTS)/1_synth.v
link_design l1c_part
read_sdc $::env(SDC)

# scan flops, before any region takes its members by name
source flow/scan_swap.tcl

# outline
set width 253.368
set height 118.8
# The core stops a row short of the north and south edges, which keeps the edge rails and their via stacks
# inside the die and clear of the pins there.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0.27 $width [expr {$height - 0.27}]] -site asap7sc7p5t
source flow/tracks.tcl

# way columns
# A column is a tag macro standing on its data macro, both with their pins on one edge.
# Columns pair up with their pin edges facing across a channel, which holds the pair's index logic.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram7_64x28}} continue
    set name [$inst getName]
    set tokens [split $name {./[]\\}]
    set cache ""
    foreach token $tokens {
        if {[regexp {^(u_|g_)?(ic|icache|inst_cache)$} $token]} { set cache ic }
        if {[regexp {^(u_|g_)?(dc|dcache|data_cache)$} $token]} { set cache dc }
    }
    if {$cache eq ""} {
        error "macro $name belongs to neither cache"
    }
    set way [join [regexp -all -inline {\d+} $name] .]
    set kind [expr {$master eq "fakeram_256x64" ? "data" : "tag"}]
    dict set columns $cache $way $kind $inst
}

set data_width 16.72
set data_height 42.0
set tag_width 14.63
# the tag's lowest output pin lies 48 nm above its edge, too close to the data macro's blockage to be reached
set tag_gap 0.54
set column_height [expr {$data_height + $tag_gap + 6.0}]
set edge 2.16
set middle 16.2
set back_gap 1.08
# the gap between the two rows of way columns carries the east-west wires of each half, and at 5.13 um
# and at 6.27 um one or two edges there ended a track over their capacity after repair
set row_gap 6.75
set south_band 7.29
set channel [expr {($width - 2 * $edge - $middle) / 4 - 2 * $data_width - $back_gap}]
set pair_width [expr {2 * $data_width + $channel + $back_gap}]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

foreach cache {ic dc} {
    set ways [lsort -dictionary [dict keys [dict get $columns $cache]]]
    if {[llength $ways] != 8} {
        error "$cache has [llength $ways] way columns, not 8"
    }
    set half_x [expr {$cache eq "ic" ? $edge : $edge + 2 * $pair_width + $middle}]
    foreach way $ways index {0 1 2 3 4 5 6 7} {
        set row [expr {$index / 4}]
        set position [expr {$index % 4}]
        set pair [expr {$position / 2}]
        set x [expr {$half_x + $pair * $pair_width}]
        # the west column of a pair is mirrored so that its pins face east into the channel
        if {$position % 2 == 0} {
            set orient MY
        } else {
            set orient R0
            set x [expr {$x + $data_width + $channel}]
        }
        set y [expr {$south_band + (1 - $row) * ($column_height + $row_gap)}]
        set x [snap $x 0.054]
        set y [snap $y 0.27]
        set data [dict get $columns $cache $way data]
        set tag [dict get $columns $cache $way tag]
        place_macro -macro_name [$data getName] -location [list $x $y] -orientation $orient
        set tag_x [expr {$orient eq "R0" ? $x : $x + $data_width - $tag_width}]
        place_macro -macro_name [$tag getName] -location [list [snap $tag_x 0.054] [expr {$y + $data_height + $tag_gap}]] -orientation $orient
    }
}

# pair and key regions
# Each pair's request copies, age flops and the logic that feeds only its macros are held in its own channel,
# beside the pins they drive. Registers keep their names through synthesis and are found by them, the logic by its fan-out.
proc common_prefix {first second} {
    set length 0
    while {$length < [string length $first] && [string index $first $length] eq [string index $second $length]} {
        incr length
    }
    set prefix [string range $first 0 [expr {$length - 1}]]
    return [string range $prefix 0 [expr {max([string last . $prefix], [string last / $prefix])}]]
}

proc named_cells {block prefix} {
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc hold_in_region {block name box members} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "region $name: [llength $members] cells"
}

set units [$block getDbUnitsPerMicron]
set pair_boxes {}
set pair_members {}
set claims {}
foreach cache {ic dc} {
    set ways [lsort -dictionary [dict keys [dict get $columns $cache]]]
    foreach {west east} $ways pair {0 1 2 3} {
        set name ${cache}_pair$pair
        set west_data [dict get $columns $cache $west data]
        set east_data [dict get $columns $cache $east data]
        set west_box [$west_data getBBox]
        set east_box [$east_data getBBox]
        dict set pair_boxes $name [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [expr {[$west_box yMax] + int(($tag_gap + 6.0) * $units)}]]
        dict set pair_members $name [named_cells $block [common_prefix [$west_data getName] [$east_data getName]]]
        set macro_pins {}
        foreach way [list $west $east] {
            foreach kind {data tag} {
                set macro [get_cells [[dict get $columns $cache $way $kind] getName]]
                lappend macro_pins {*}[get_pins -of_objects $macro -filter "direction == input"]
            }
        }
        foreach cell [get_fanin -to $macro_pins -only_cells] {
            dict lappend claims [get_full_name $cell] $name
        }
    }
}
set grouped {}
dict for {name members} $pair_members {
    foreach inst $members {
        dict set grouped [$inst getName] 1
    }
}
dict for {cell names} $claims {
    set inst [$block findInst $cell]
    if {[llength [lsort -unique $names]] != 1 || [dict exists $grouped $cell] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    dict lappend pair_members [lindex $names 0] $inst
}
dict for {name box} $pair_boxes {
    hold_in_region $block $name $box [dict get $pair_members $name]
}

# the key registers and the march test engine sit between the caches
set west_half_end [expr {int(($edge + 2 * $pair_width) * $units)}]
set east_half_start [expr {int(($edge + 2 * $pair_width + $middle) * $units)}]
set key_box [list $west_half_end [expr {int($south_band * $units)}] $east_half_start [expr {int(($south_band + 2 * $column_height + $row_gap) * $units)}]]
hold_in_region $block keys $key_box [concat [named_cells $block u_keys.] [named_cells $block u_bist]]

# rows and taps
cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pins
# core ports sit on the north edge over their own cache, links and test on the south edge over the top's band
# The south pins keep clear of the outer 36 um at each end, where the outer partitions stand over the
# top's buffer memories, so that no wire of the band has to run over a memory to reach them.
set half [expr {$width / 2}]
set south_clearance 36.0
set south_west $south_clearance
set south_east [expr {$width - $south_clearance}]
set_io_pin_constraint -pin_names [get_ports {if_*}] -region top:0-$half
set_io_pin_constraint -pin_names [get_ports {ls_*}] -region top:$half-$width
set_io_pin_constraint -pin_names [get_ports {mr_ic_* clk_core rst_core_n}] -region bottom:$south_west-$half
set_io_pin_constraint -pin_names [get_ports {mr_dc_* st_*}] -region bottom:$half-$south_east
set_io_pin_constraint -pin_names [get_ports {rf_* key_* ctl_* scan_* test_mode bist_*}] -region bottom:$south_west-$south_east
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 2 -min_distance 0.288

# power grid
source flow/part/grid.tcl

write_db $::env(RESULTS)/2_floorplan.odb
report_design_area
