# scan_chains gives each clock port its own scan_in and scan_out bits, so no chain mixes domains
set scan_block [ord::get_db_block]

proc clock_source {net} {
    # walks back through clock gates, buffers and inverters to the clock port
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {block flop} {
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName]_scan]
        $output connect $net
    }
    return [$output getNet]
}

# flops by clock domain
set domain_flops {}
foreach inst [$scan_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend domain_flops $clock $inst
}

dict for {clock indices} $scan_chains {
    set flops [dict get $domain_flops $clock]
    set chain_count [llength $indices]

    # strips across the block, one a chain, each walked up and down in 10 um bands
    set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] }]]
    set per_chain [expr {int(ceil(double([llength $by_x]) / $chain_count))}]
    set band [expr {10 * [$scan_block getDbUnitsPerMicron]}]
    for {set chain_number 0} {$chain_number < $chain_count} {incr chain_number} {
        set index [lindex $indices $chain_number]
        set strip [lrange $by_x [expr {$chain_number * $per_chain}] [expr {($chain_number + 1) * $per_chain - 1}]]
        set ordered {}
        foreach entry $strip {
            lassign $entry flop x y
            set row [expr {$y / $band}]
            lappend ordered [list $flop $row [expr {$row % 2 ? -$x : $x}]]
        }
        set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $entry 0 }]

        # a chain must not end on the first stage of a synchronizer, whose output then crosses to the scan port,
        # so the last flop that is no such stage moves to the end; first stages can stand side by side
        set keep [lindex [lsearch -all -not -regexp [lmap flop $ordered { $flop getName }] {(sync|reset)_stage1}] end]
        if {$keep ne "" && $keep != [llength $ordered] - 1} {
            set ordered [concat [lreplace $ordered $keep $keep] [list [lindex $ordered $keep]]]
        }

        set previous [port_net $scan_block scan_in\[$index\]]
        foreach flop $ordered {
            [$flop findITerm SI] connect $previous
            set previous [output_net $scan_block $flop]
        }

        # the scan output leaves its tie cell for the last flop of the chain
        set scan_out [$scan_block findBTerm scan_out\[$index\]]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
            set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {![llength $loads]} {
                foreach iterm [$tied getITerms] {
                    set tie [$iterm getInst]
                    $iterm disconnect
                    if {![llength [lmap pin [$tie getITerms] { expr {[$pin getNet] eq "NULL" || [$pin getSigType] ne "SIGNAL" ? [continue] : $pin} }]]} {
                        odb::dbInst_destroy $tie
                    }
                }
                odb::dbNet_destroy $tied
            }
        }
        puts "scan chain $index: [llength $ordered] flops on $clock"
    }
}

# test control trees
# Both controls are constant in each mode, so repair leaves their nets alone. They are split here by location
# into groups of at most 12 loads a buffer, up to one buffer at the port. Groups of 24 left 90 scan-enable
# pins of the partition at 0.40 ns of slew at the slow corner, over the 0.32 ns limit.
proc fanout_tree {block source master prefix} {
    set loads [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads]} {
        return
    }

    # A hardened block's pin gets a buffer of its own at the pin. Grouped by location with the flops, the
    # partitions' pins shared one buffer across the die and reached 1.06 ns of slew.
    set flops {}
    foreach load $loads {
        set inst [$load getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend flops $load
            continue
        }
        set name ${prefix}_[$inst getName]
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        $load disconnect
        $load connect $net
        lassign [$load getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend flops [$buffer findITerm A]
    }
    set loads $flops
    set level 0
    while {[llength $loads] > 1 || $level == 0} {
        set count [expr {int(ceil([llength $loads] / 12.0))}]
        set columns [expr {int(ceil(sqrt($count)))}]
        set by_x [lsort -integer -index 1 [lmap load $loads { list $load {*}[[$load getInst] getLocation] }]]
        set column_size [expr {int(ceil(double([llength $by_x]) / $columns))}]
        set next {}
        for {set start 0} {$start < [llength $by_x]} {incr start $column_size} {
            set column [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
            for {set first 0} {$first < [llength $column]} {incr first 12} {
                set group [lrange $column $first [expr {$first + 11}]]
                set name ${prefix}_${level}_[llength $next]
                set buffer [odb::dbInst_create $block $master $name]
                set net [odb::dbNet_create $block ${name}_net]
                [$buffer findITerm Y] connect $net
                set x 0
                set y 0
                foreach entry $group {
                    lassign $entry load load_x load_y
                    $load disconnect
                    $load connect $net
                    incr x $load_x
                    incr y $load_y
                }
                $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
                $buffer setPlacementStatus PLACED
                lappend next [$buffer findITerm A]
            }
        }
        set loads $next
        incr level
    }
    [lindex $loads 0] connect $source
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
fanout_tree $scan_block [[$scan_block findBTerm scan_en] getNet] $buffer_master scan_enable
fanout_tree $scan_block [[$scan_block findBTerm test_mode] getNet] $buffer_master test_mode
