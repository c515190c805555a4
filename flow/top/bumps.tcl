# bumps alternate VDD and VSS on a square pitch over the whole die
# The counts are rounded up, so the outer bumps lie within half a pitch of every edge. Their pads may
# then overhang the die, and only the straps inside it are fed.
set bump_pitch 50.0
set bump_pad 20.0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_columns [expr {int(ceil($die_width / $bump_pitch))}]
set bump_rows [expr {int(ceil($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
set bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}]]
    }
}

# feed points: each crossing of a net's M8 and M9 straps under one of its own pads, as boxes in database units
proc bump_feeds {net} {
    set block [ord::get_db_block]
    set half [expr {$::bump_pad / 2.0 * $::dbu}]
    set straps {M8 {} M9 {}}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [dict exists $straps [[$wire getTechLayer] getName]]} {
                dict lappend straps [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set feeds {}
    foreach bump $::bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        set pad [list [expr {$x * $::dbu - $half}] [expr {$y * $::dbu - $half}] [expr {$x * $::dbu + $half}] [expr {$y * $::dbu + $half}]]
        foreach vertical [dict get $straps M9] {
            lassign $vertical vx0 vy0 vx1 vy1
            set px [expr {($vx0 + $vx1) / 2}]
            if {$px < [lindex $pad 0] || $px > [lindex $pad 2]} {
                continue
            }
            foreach horizontal [dict get $straps M8] {
                lassign $horizontal hx0 hy0 hx1 hy1
                set py [expr {($hy0 + $hy1) / 2}]
                if {$py >= [lindex $pad 1] && $py <= [lindex $pad 3] && $px >= $hx0 && $px <= $hx1 && $py >= $vy0 && $py <= $vy1} {
                    lappend feeds [list $vx0 $hy0 $vx1 $hy1]
                }
            }
        }
    }
    return $feeds
}
