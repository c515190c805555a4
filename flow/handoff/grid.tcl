set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set report [open $::env(REPORT) w]

proc um {value} {
    format %.3f [expr {$value / $::dbu}]
}

proc csv_table {title header rows} {
    puts $::report [string trimright ".. csv-table:: $title"]
    puts $::report "   :header: [join [lmap cell $header {format {"%s"} $cell}] {, }]"
    puts $::report ""
    foreach row $rows {
        puts $::report "   [join [lmap cell $row {format {"%s"} $cell}] {, }]"
    }
    puts $::report ""
}

# the macro or block whose outline holds a box, else the core
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
proc region_of {x0 y0 x1 y1} {
    foreach macro $::macros {
        set box [$macro getBBox]
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
            return $macro
        }
    }
    return ""
}

proc cut_layer {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
            return [$box getTechLayer]
        }
    }
    error "via [$via getName] has no cut"
}

# straps and via arrays of each supply net
# Pieces under 2 um and fill shapes are the landings of via stacks and count with the vias.
set straps {}
set vias {}
set via_cuts {}
set via_shapes {}
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supplies [$net getName]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set macro [region_of [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            set region [expr {$macro eq "" ? "core" : [[$macro getMaster] getName]}]
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                set cut [cut_layer $via]
                set cuts [llength [lmap box [$via getBoxes] {expr {[$box getTechLayer] eq $cut ? 1 : [continue]}}]]
                set shape [expr {$cuts == 1 ? "1 cut" : "$cuts cuts"}]
                if {[$via hasParams]} {
                    set params [$via getViaParams]
                    set shape "[$params getNumCutRows] x [$params getNumCutCols]"
                }
                set bottom [[$cut getLowerLayer] getName]
                set top [[$cut getUpperLayer] getName]
                set key [list [$cut getName] "$bottom to $top" [$net getName] $region]
                dict incr vias $key
                dict incr via_cuts $key $cuts
                dict set via_shapes $key $shape $cuts
                continue
            }
            if {[$wire getWireShapeType] eq "DRCFILL" || max([$wire getDX], [$wire getDY]) < 2.0 * $dbu} {
                continue
            }
            set horizontal [expr {[$wire getDX] >= [$wire getDY]}]
            if {$horizontal} {
                set width [$wire getDY]
                set centre [expr {([$wire yMin] + [$wire yMax]) / 2}]
                lassign [list [$wire xMin] [$wire xMax]] low high
                set origin [expr {$macro eq "" ? [$core yMin] : [[$macro getBBox] yMin]}]
                set start [expr {$macro eq "" ? 0 : [[$macro getBBox] xMin]}]
            } else {
                set width [$wire getDX]
                set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
                lassign [list [$wire yMin] [$wire yMax]] low high
                set origin [expr {$macro eq "" ? [$core xMin] : [[$macro getBBox] xMin]}]
                set start [expr {$macro eq "" ? 0 : [[$macro getBBox] yMin]}]
            }
            set key [list [[$wire getTechLayer] getRoutingLevel] [[$wire getTechLayer] getName] [$net getName] \
                [expr {$horizontal ? "horizontal" : "vertical"}] $width $region]
            set owner [expr {$macro eq "" ? "core" : [$macro getName]}]
            set line [expr {$centre - $origin}]
            if {[dict exists $straps $key $owner $line]} {
                lassign [dict get $straps $key $owner $line] first last
                set low [expr {min($first, $low - $start)}]
                set high [expr {max($last, $high - $start)}]
                dict set straps $key $owner $line [list $low $high]
            } else {
                dict set straps $key $owner $line [list [expr {$low - $start}] [expr {$high - $start}]]
            }
        }
    }
}
if {![dict size $straps]} {
    error "no supply straps in $::env(ODB)"
}

# Pitch is the most common gap between neighbouring centre lines of one net and region, and offset the
# first centre line from the core's edge, or from the macro's edge for straps inside a macro.
set rows {}
foreach key [lsort -integer -index 0 [lsort -index 2 [lsort -index 5 [dict keys $straps]]]] {
    lassign $key routing layer net direction width region
    set gaps {}
    set count 0
    set offsets {}
    set lows {}
    set highs {}
    dict for {owner lines} [dict get $straps $key] {
        set centres [lsort -integer [dict keys $lines]]
        foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
            dict incr gaps [expr {$next - $previous}]
        }
        incr count [llength $centres]
        lappend offsets [lindex $centres 0]
        foreach span [dict values $lines] {
            lappend lows [lindex $span 0]
            lappend highs [lindex $span 1]
        }
    }
    set pitch -
    if {[dict size $gaps]} {
        set pitch [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0]]
    }
    set along [expr {$direction eq "horizontal" ? "x" : "y"}]
    lappend rows [list $layer $net $direction [um $width] $count $pitch [um [tcl::mathfunc::min {*}$offsets]] \
        "$along [um [tcl::mathfunc::min {*}$lows]] to [um [tcl::mathfunc::max {*}$highs]]" $region]
}
puts $report "Straps of $level"
puts $report [string repeat - [string length "Straps of $level"]]
puts $report ""
csv_table "" {layer net direction "width (um)" straps "pitch (um)" "offset (um)" "extent (um)" region} $rows

# arrays of one cut layer, net and region are counted together, their sizes from smallest to largest
set rows {}
foreach key [lsort -index 0 [lsort -index 2 [lsort -index 3 [dict keys $vias]]]] {
    lassign $key cut layers net region
    set shapes [lsort -stride 2 -index 1 -integer [dict get $via_shapes $key]]
    set sizes [lindex $shapes 0]
    if {[llength $shapes] > 2} {
        set sizes "[lindex $shapes 0] to [lindex $shapes end-1]"
    }
    lappend rows [list $cut $layers $net [dict get $vias $key] [dict get $via_cuts $key] $sizes $region]
}
puts $report "Via arrays of $level"
puts $report [string repeat - [string length "Via arrays of $level"]]
puts $report ""
csv_table "" {cut layers net arrays cuts "cuts an array" region} $rows

# supply pins of the level itself, as its abstract gives them
set rows {}
foreach terminal [$block getBTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$terminal getBPins] {
        set layers {}
        foreach box [$pin getBoxes] {
            dict lappend layers [[$box getTechLayer] getName] [list [$box getDX] [$box getDY]]
        }
        dict for {layer sizes} $layers {
            set widths [lsort -unique [lmap size $sizes {um [tcl::mathfunc::min {*}$size]}]]
            lappend rows [list [$terminal getName] $layer [llength $sizes] [join $widths " and "]]
        }
    }
}
if {[llength $rows]} {
    puts $report "Supply pins of $level"
    puts $report [string repeat - [string length "Supply pins of $level"]]
    puts $report ""
    csv_table "" {terminal layer shapes "width (um)"} $rows
}

# hardened blocks: their supply pins and the vias of this level that land on them
set rows {}
set kinds {}
set pin_total 0
set pin_reached 0
set pin_layers {}
set pin_vias {}
foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ni [split $::env(BLOCKS)]} {
        continue
    }
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is placed [$inst getOrient], which the pin transform here does not handle"
    }
    lassign [$inst getOrigin] x0 y0
    foreach net $supplies {
        set terminal [$master findMTerm $net]
        if {$terminal eq "NULL"} {
            error "[$master getName] has no $net pin"
        }
        set shapes {}
        foreach pin [$terminal getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                    [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
            }
        }
        # a pin shape that lies inside another of the same layer adds nothing
        # only the pins on the block's highest supply layer are for this level to land on
        set pin_layer [lindex [lsort -integer -index 0 [lmap shape $shapes {
            list [[[ord::get_db_tech] findLayer [lindex $shape 0]] getRoutingLevel] [lindex $shape 0]
        }]] end 1]
        set shapes [lmap shape $shapes {
            lassign $shape layer sx0 sy0 sx1 sy1
            if {$layer ne $pin_layer} {
                continue
            }
            set inside 0
            foreach other $shapes {
                lassign $other other_layer ox0 oy0 ox1 oy1
                if {$other ne $shape && $other_layer eq $layer && $sx0 >= $ox0 && $sy0 >= $oy0 && $sx1 <= $ox1 && $sy1 <= $oy1} {
                    set inside 1
                    break
                }
            }
            expr {$inside ? [continue] : $shape}
        }]
        set landings {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                set bottom [[[cut_layer $via] getLowerLayer] getName]
                foreach shape $shapes {
                    lassign $shape layer px0 py0 px1 py1
                    if {$layer eq $bottom && [$wire xMin] < $px1 && [$wire xMax] > $px0 && [$wire yMin] < $py1 && [$wire yMax] > $py0} {
                        dict incr landings $shape
                        dict lappend kinds [$inst getName]/$net [$via getName]
                    }
                }
            }
        }
        set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
        set reached [dict size $landings]
        set arrays [tcl::mathop::+ 0 {*}[dict values $landings]]
        set names {}
        if {[dict exists $kinds [$inst getName]/$net]} {
            set names [lsort -unique [dict get $kinds [$inst getName]/$net]]
        }
        lappend rows [list [string map {\\ ""} [$inst getName]] $net [join $layers " and "] [llength $shapes] $reached $arrays [join $names " and "]]
        incr pin_total [llength $shapes]
        incr pin_reached $reached
        lappend pin_layers {*}$layers
        lappend pin_vias {*}$names
        if {$reached < [llength $shapes]} {
            puts "grid: [$inst getName] $net: $reached of [llength $shapes] pin shapes reached"
        }
    }
}
if {[llength $rows]} {
    puts $report "Partition supply pins at $level"
    puts $report [string repeat - [string length "Partition supply pins at $level"]]
    puts $report ""
    puts $report [format "The supply pins of every %s lie on %s, and %s lands on %d of their %d pin shapes with %s arrays." \
        [join [split $::env(BLOCKS)] " and "] [join [lsort -unique $pin_layers] " and "] $level $pin_reached $pin_total \
        [join [lsort -unique $pin_vias] " and "]]
    puts $report ""
    csv_table "" {instance net "pin layer" "pin shapes" reached "via arrays" via} $rows
}

# bumps, from the database's supply terminals where it has them, else from the committed bump plan,
# with the feed points of the generated power sources counted under each pad
if {$::env(POWER_SOURCES) ne ""} {
    set bumps {}
    foreach terminal [$block getBTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                lappend bumps [list [$terminal getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
            }
        }
    }
    if {[llength $bumps]} {
        set bump_source "the database's supply terminals"
    } else {
        # The plan is read in a scope of its own, because it sets names of its own, dbu among them.
        set bump_source [file tail $::env(BUMP_PLAN)]
        lassign [apply {{plan} {
            source $plan
            list $bumps $bump_pad
        }} $::env(BUMP_PLAN)] planned pad
        foreach bump $planned {
            lappend bumps [list {*}$bump $pad $pad]
        }
    }
    if {![llength $bumps]} {
        error "no bumps in the database or $::env(BUMP_PLAN)"
    }

    # names count rows from A at the south edge and columns from 1 at the west edge
    set xs [lsort -real -unique [lmap bump $bumps {format %.3f [lindex $bump 1]}]]
    set ys [lsort -real -unique [lmap bump $bumps {format %.3f [lindex $bump 2]}]]
    set letters {A B C D E F G H J K L M N P R T U V W Y}
    if {[llength $ys] > [llength $letters]} {
        error "[llength $ys] bump rows, more than the names allow"
    }

    set file [open $::env(POWER_SOURCES)]
    set text [read $file]
    close $file
    set points {}
    foreach chunk [lrange [split [string map {sources. \x01} $text] \x01] 1 end] {
        if {![regexp {^(\w+)\s*=} $chunk -> net]} {
            error "unread entry in $::env(POWER_SOURCES): [string range $chunk 0 40]"
        }
        foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $chunk] {
            lappend points [list $net $layer $x $y]
        }
    }
    if {![llength $points]} {
        error "no feed points in $::env(POWER_SOURCES)"
    }

    # each feed point must lie on a strap of its own net on its layer, as built
    set missing {}
    foreach point $points {
        lassign $point net layer x y
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set found 0
        set supply [$block findNet $net]
        if {$supply ne "NULL"} {
            foreach swire [$supply getSWires] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer
                        && $px >= [$wire xMin] && $px <= [$wire xMax] && $py >= [$wire yMin] && $py <= [$wire yMax]} {
                        set found 1
                        break
                    }
                }
                if {$found} {
                    break
                }
            }
        }
        if {!$found} {
            lappend missing "feed point $net at ($x, $y) lies on no $net strap of $layer"
        }
    }

    set rows {}
    set counts {}
    set assigned 0
    foreach bump [lsort -real -index 2 [lsort -real -index 1 $bumps]] {
        lassign $bump net x y width height
        set name [lindex $letters [lsearch -exact $ys [format %.3f $y]]][expr {[lsearch -exact $xs [format %.3f $x]] + 1}]
        set feeds 0
        foreach point $points {
            lassign $point point_net layer px py
            if {$point_net eq $net && abs($px - $x) <= $width / 2.0 && abs($py - $y) <= $height / 2.0} {
                incr feeds
            }
        }
        incr assigned $feeds
        dict incr counts $net
        lappend rows [list $name $net [format %.3f $x] [format %.3f $y] $feeds]
    }
    puts $report "Bumps of $level"
    puts $report [string repeat - [string length "Bumps of $level"]]
    puts $report ""
    puts $report [format "The bumps come from %s and the feed points from %s, %d of which lie under a bump of their own net. Pads are %.1f um square. Bumps count %s." \
        $bump_source [file tail $::env(POWER_SOURCES)] $assigned [lindex $bumps 0 3] \
        [join [lmap {net count} $counts {format "%d on %s" $count $net}] " and "]]
    puts $report ""
    csv_table "" {bump net "x (um)" "y (um)" "feed points"} $rows
    if {$assigned != [llength $points]} {
        lappend missing "[expr {[llength $points] - $assigned}] of [llength $points] feed points lie under no bump of their net"
    }
    if {[llength $missing]} {
        close $report
        foreach line [lrange $missing 0 9] {
            puts "grid: $line"
        }
        error "the feed points of $::env(POWER_SOURCES) do not match the grid as built"
    }
    puts "grid: [llength $bumps] bumps, [llength $points] feed points, every one on a strap of its net"
}
close $report
puts "grid: $level, [dict size $straps] strap groups, [dict size $vias] via groups"
