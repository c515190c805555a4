set level $::env(LEVEL)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set failures 0

proc result {name passed detail} {
    puts [format "%-5s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "no metal layer: $name"
    }
    return $number
}

# targets by level
set targets {
    l1c_part {
        scripts flow/part
        utilization 63.0
        top_layer M6
        keep_out {1.08 0.54}
        north {if_* ls_*}
        south {mr_* rf_* st_* key_* ctl_*}
        chains 8
    }
    l1c_top {
        scripts flow/top
        utilization 63.0
        top_layer M7
        supply_layers {M8 M9}
        keep_out {2.0 2.0}
        north {core*}
        south {axi_* msg_* err_*}
        channel 12.0
        aspect {5.8 6.2}
        die_area 195100
        chains 36
    }
}
if {![dict exists $targets $level]} {
    error "no targets for $level"
}
set target [dict get $targets $level]
set supply_layers [expr {[dict exists $target supply_layers] ? [dict get $target supply_layers] : {}}]
set slvt_share 35.0

# instances by kind
set macros {}
set cells {}
set taps {}
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        lappend taps $inst
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        lappend fill $inst
    } else {
        lappend cells $inst
    }
}
set physical [concat $taps $fill]
foreach inst [concat $macros $cells $physical] {
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed, so the layout cannot be judged"
    }
}

# utilization
proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return $area
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set core [$block getCoreArea]
if {$level eq "l1c_part"} {
    set used [expr {100.0 * [area_of [concat $macros $cells $taps]] / ([$core dx] * double([$core dy]))}]
    set scope "cells, taps and macros over the core"
} else {
    set used [expr {100.0 * [area_of [concat $cells $taps]] / $row_area}]
    set scope "cells and taps over the rows"
}
result utilization [expr {$used <= [dict get $target utilization]}] \
    [format "%.1f%% of %s, at most %.0f%%" $used $scope [dict get $target utilization]]

# keep-outs around every macro
lassign [dict get $target keep_out] keep_x keep_y
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - round($keep_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($keep_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($keep_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($keep_y * $dbu)}]
    foreach inst [concat $cells $physical] {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
    foreach row [$block getRows] {
        set cell [$row getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders "row [$row getName] at [$macro getName]"
        }
    }
}
result keep-out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells or rows within $keep_x x $keep_y um of a macro [lrange $intruders 0 2]"

# pin sides
proc on_side {bterm side} {
    set box [$bterm getBBox]
    set die $::die
    switch $side {
        north { return [expr {[$box yMax] == [$die yMax]}] }
        south { return [expr {[$box yMin] == [$die yMin]}] }
    }
}
foreach side {north south} {
    set checked 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern [dict get $target $side] {
            if {[string match $pattern $name]} {
                incr checked
                if {![on_side $bterm $side]} {
                    lappend wrong $name
                }
                break
            }
        }
    }
    result "pins $side" [expr {$checked > 0 && [llength $wrong] == 0}] \
        "[llength $wrong] of $checked pins off the $side edge [lrange $wrong 0 2]"
}

# ports wired to one partition pin sit straight across from it
if {$level eq "l1c_top"} {
    set offset {}
    set checked 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || ![string match core* [$bterm getName]] && ![string match scan_* [$bterm getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "l1c_part"} {
                continue
            }
            incr checked
            set pin [$iterm getBBox]
            set port [$bterm getBBox]
            if {abs(([$pin xMin] + [$pin xMax]) - ([$port xMin] + [$port xMax])) > 0.4 * $dbu} {
                lappend offset [$bterm getName]
            }
        }
    }
    result "straight ports" [expr {$checked > 0 && [llength $offset] == 0}] \
        "[llength $offset] of $checked ports not across from their partition pin [lrange $offset 0 2]"
}

# macro orientation
# memory pins are all on one edge in M4, which runs horizontally, so that edge must stay vertical
proc pin_side {macro} {
    set box [$macro getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        return none
    }
    return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
proc pin_side_space {macro} {
    # free width in front of the pin edge, up to the next macro beside it or the core edge
    set box [$macro getBBox]
    set core [$::block getCoreArea]
    set side [pin_side $macro]
    set space [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $::macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance >= 0 && $distance < $space} {
            set space $distance
        }
    }
    return [expr {$space / $::dbu}]
}
set pin_space 10.0
set memories {}
set wrong {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    set orient [$macro getOrient]
    if {$master eq "l1c_part"} {
        if {$orient ne "R0"} {
            lappend wrong "[$macro getName] $orient"
        }
        continue
    }
    lappend memories $macro
    if {$orient ni {R0 MY MX R180}} {
        lappend wrong "[$macro getName] $orient, pin edge horizontal"
        continue
    }
    if {$master eq "fakeram7_64x256" && $orient ni {R0 MY}} {
        lappend wrong "[$macro getName] $orient, not upright"
        continue
    }
    set side [pin_side $macro]
    set space [pin_side_space $macro]
    if {$space < $pin_space} {
        lappend wrong "[$macro getName] pins $side face [format %.1f $space] um"
    }
    # the top's buffers face the logic at the band's centre
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set box [$macro getBBox]
    if {$level eq "l1c_top" && ($side eq "east") != ([$box xMax] < $centre)} {
        lappend wrong "[$macro getName] pins $side, away from the centre"
    }
}
result "macro orient" [expr {[llength $memories] > 0 && [llength $wrong] == 0}] \
    "[llength $wrong] of [llength $macros] macros [lrange $wrong 0 2]"

# way columns face each other in pairs across one channel, each tag macro on its data macro
if {$level eq "l1c_part"} {
    set data {}
    set tags {}
    foreach macro $memories {
        switch [[$macro getMaster] getName] {
            fakeram_256x64 { lappend data $macro }
            fakeram7_64x28 { lappend tags $macro }
        }
    }
    set wrong {}
    foreach macro $data {
        set box [$macro getBBox]
        set side [pin_side $macro]
        set partner ""
        set gap 1e12
        foreach other $data {
            set other_box [$other getBBox]
            if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
            if {$distance > 0 && $distance < $gap} {
                set gap $distance
                set partner $other
            }
        }
        if {$partner eq "" || [pin_side $partner] ne [expr {$side eq "west" ? "east" : "west"}]} {
            lappend wrong "[$macro getName] faces no column"
        }
        set column_tag ""
        foreach tag $tags {
            set tag_box [$tag getBBox]
            set edge [expr {$side eq "west" ? abs([$tag_box xMin] - [$box xMin]) : abs([$tag_box xMax] - [$box xMax])}]
            if {$edge < 0.1 * $dbu && [$tag_box yMin] >= [$box yMax] && [$tag_box yMin] - [$box yMax] < 2 * $dbu} {
                set column_tag $tag
            }
        }
        if {$column_tag eq "" || [pin_side $column_tag] ne $side} {
            lappend wrong "[$macro getName] has no tag macro on its pin edge"
        }
    }
    result "way columns" [expr {[llength $data] == 16 && [llength $tags] == 16 && [llength $wrong] == 0}] \
        "[llength $data] data and [llength $tags] tag macros, [llength $wrong] misplaced [lrange $wrong 0 1]"
}

# outline
if {[dict exists $target aspect]} {
    set die_width [expr {[$die dx] / $dbu}]
    set die_height [expr {[$die dy] / $dbu}]
    set ratio [expr {$die_width / $die_height}]
    set area [expr {$die_width * $die_height}]
    lassign [dict get $target aspect] ratio_min ratio_max
    result outline [expr {$ratio >= $ratio_min && $ratio <= $ratio_max && $area <= [dict get $target die_area]}] \
        [format "die %.2f x %.2f um, %.2f:1 (%.1f to %.1f), %.0f um2 (at most %.0f)" $die_width $die_height $ratio \
            $ratio_min $ratio_max $area [dict get $target die_area]]
}

# channels between partitions
if {$level eq "l1c_top"} {
    set parts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap macro $macros {expr {[[$macro getMaster] getName] eq "l1c_part" ? $macro : [continue]}}]]
    set widths {}
    set row_y [[[lindex $parts 0] getBBox] yMin]
    set passed [expr {[llength $parts] == 4}]
    foreach west [lrange $parts 0 end-1] east [lrange $parts 1 end] {
        set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
        lappend widths [format %.2f $width]
        if {$width <= 0 || $width > [dict get $target channel] || [[$east getBBox] yMin] != $row_y} {
            set passed 0
        }
    }
    result channels $passed "[llength $parts] partitions in one row, channels $widths um, at most [dict get $target channel]"
}

# routing layers, in the level's scripts and in the layout
set top_layer [layer_number [dict get $target top_layer]]
set wrong {}
set settings 0
foreach script [glob [dict get $target scripts]/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {line range} [regexp -all -inline -line {set_routing_layers.*-signal\s+(\S+)} $text] {
        incr settings
        lassign [split $range -] low high
        if {[layer_number $high] != $top_layer} {
            lappend wrong "$script signal $range"
        }
    }
    foreach {line range} [regexp -all -inline -line {set_routing_layers.*-clock\s+(\S+)} $text] {
        lassign [split $range -] low high
        if {[layer_number $high] > $top_layer} {
            lappend wrong "$script clock $range"
        }
    }
    foreach {line layer} [regexp -all -inline -line {add_pdn_stripe.*-layer\s+\{?(M\d+)} $text] {
        if {[layer_number $layer] > $top_layer && $layer ni $supply_layers} {
            lappend wrong "$script strap on $layer"
        }
    }
}
set file [open $::env(DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set signal_layers {}
if {$start >= 0 && $end > $start} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [string range $text $start $end]] {
        dict set signal_layers $layer 1
    }
}
foreach layer [dict keys $signal_layers] {
    if {[layer_number $layer] > $top_layer} {
        lappend wrong "signal wires on $layer"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_number [[$box getTechLayer] getName]] > $top_layer} {
                lappend wrong "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set supply {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply [[$wire getTechLayer] getName] 1
            }
        }
    }
}
foreach layer $supply_layers {
    if {![dict exists $supply $layer]} {
        lappend wrong "no supply strap on $layer"
    }
}
foreach layer [dict keys $supply] {
    if {[layer_number $layer] > $top_layer && $layer ni $supply_layers} {
        lappend wrong "supply on $layer"
    }
}
result "routing layers" [expr {$settings > 0 && [llength $wrong] == 0}] \
    "signals up to [dict get $target top_layer] in $settings settings, wired on [lsort [dict keys $signal_layers]], supply on [lsort [dict keys $supply]] [lrange $wrong 0 2]"

# threshold mix
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 100.0}]
result "slvt share" [expr {[llength $cells] > 0 && $share <= $slvt_share}] \
    [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt [llength $cells] $share $slvt_share]

# scan chains
# each chain is walked from its scan_in port through SI and QN of its flops, and through buffers,
# inverters and partitions, to the scan_out port of the same index
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach pin {CLK A} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}
proc next_link {net {depth 0}} {
    if {$net eq "NULL" || $depth > 16} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName] {}]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
            return [list flop $inst SI]
        }
        if {[[$inst getMaster] getName] eq "l1c_part" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
            return [list partition $inst $chain]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set link [next_link [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {$link ne ""} {
                return $link
            }
        }
    }
    return ""
}
set flops {}
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] 0
    }
}
set plain [llength [lmap inst $cells {expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set chain_errors {}
set chain_count [dict get $target chains]
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm scan_in\[$index\]]
    if {$port eq "NULL"} {
        lappend chain_errors "no scan_in\[$index\]"
        continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set ended 0
    set last ""
    for {set step 0} {$step < 200000} {incr step} {
        set link [next_link $net]
        if {$link eq ""} {
            break
        }
        lassign $link kind inst pin
        if {$kind eq "port"} {
            set ended [expr {$inst eq "scan_out\[$index\]"}]
            break
        }
        incr length
        set last [$inst getName]
        if {$kind eq "flop"} {
            dict incr flops [$inst getName]
            dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
            set net [[$inst findITerm QN] getNet]
        } else {
            dict set clocks [clock_root [[$inst findITerm clk_core] getNet]] 1
            set net [[$inst findITerm scan_out\[$pin\]] getNet]
        }
    }
    if {$length > 0} {
        incr stitched
    }
    if {!$ended || $length == 0} {
        lappend chain_errors "chain $index does not reach scan_out\[$index\]"
    } elseif {[dict size $clocks] != 1} {
        lappend chain_errors "chain $index mixes [dict keys $clocks]"
    } elseif {[regexp {(sync|reset)_stage1} $last]} {
        lappend chain_errors "chain $index ends on the synchronizer stage $last"
    }
}
set loose [llength [lmap {name count} $flops {expr {$count == 1 ? [continue] : $name}}]]
result "scan chains" [expr {$plain == 0 && [dict size $flops] > 0 && $loose == 0 && [llength $chain_errors] == 0}] \
    "$stitched of $chain_count chains stitched, [dict size $flops] scan flops, $loose off a chain or on two, $plain plain flops [lrange $chain_errors 0 2]"

puts "floorplan check $level: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
