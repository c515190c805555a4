# parasitics of the routed wires as sign-off extracts them
# The layout tool's own extraction read the routed top 57 ps better on setup than sign-off's, and four slew
# misses fewer (layout T54), so the last repairs and checks read the wires as the open extractor gives them,
# from the design written out as DEF, once for each corner.
proc read_extracted {name} {
    set def $::env(RESULTS)/$name.def
    set spef $::env(RESULTS)/$name.spef
    write_def $def
    exec env DEF=$def SPEF=$spef {*}$::env(EXTRACT_RUN) flow/extract.tcl > $::env(RESULTS)/$name.extract.log 2>@1
    file delete $def
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# signal nets with their pins and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# wires of the nets whose pins changed or moved, taken off for the router; the result is their count
proc drop_changed_wires {block before} {
    set count 0
    dict for {name pins} [net_pins $block] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# nets with a pin over a limit of slew, capacitance or fanout
proc limit_nets {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        if {[llength $pin] != 1} {
            set port [get_ports -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {[llength $port] != 1} {
                error "closing: the limit report names $pin_name, which is no pin or port"
            }
            set net [get_nets -quiet -of_objects $port]
        } else {
            set net [get_nets -quiet -of_objects $pin]
        }
        if {[llength $net] == 1} {
            dict set nets [[sta::sta_to_db_net $net] getName] 1
        }
    }
    if {[string match *VIOLATED* $text] && [dict size $nets] == 0} {
        error "closing: the limit report lists violations, and none was read"
    }
    return $nets
}

proc worst_hold {} {
    tcl::mathfunc::min {*}[lmap corner {slow fast} {
        sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]
    }]
}

# figures that decide on a closing round
proc closing_figures {name} {
    read_extracted $name
    report_corner_slack $name
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/$name.setup.txt
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/$name.hold.txt
    set nets [limit_nets $::env(RESULTS)/$name.limits.txt]
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [worst_hold]
    puts [format "%s: %d nets over a limit, worst setup %.1f ps, worst hold %.1f ps" $name [dict size $nets] $setup $hold]
    return [list $nets $setup $hold]
}

# buffers and inverters that drive nets over a limit and are not yet the strongest of their kind
proc weak_drivers {block nets} {
    set drivers {}
    foreach name [dict keys $nets] {
        foreach iterm [[$block findNet $name] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isOutputSignal] || $master in {BUFx24_ASAP7_75t_SL INVx13_ASAP7_75t_SL}} {
                continue
            }
            if {[regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> kind]} {
                dict set drivers [$iterm getInst] [expr {$kind eq "BUF" ? "BUFx24_ASAP7_75t_SL" : "INVx13_ASAP7_75t_SL"}]
            }
        }
    }
    return $drivers
}

# closing rounds on freshly extracted wires
# A round raises the drivers of the nets over a limit or, once none is left to raise or their round was taken
# back, repairs the ends that miss hold. It routes the nets whose pins changed and extracts again. The round is
# kept if it leaves fewer nets over a limit or better hold, and neither worse, and costs setup no more than 10 ps;
# otherwise it is taken back, because rerouted nets in the crowded band can detour and break limits elsewhere.
# Either way the written layout is one that an extraction after its last routing change has judged. The result
# is whether that extraction was clean, and the count of rounds kept.
source $::env(TRIALS)
proc close_on_extracted {block stage rounds hold_margin route_args {fill {}}} {
    lassign [closing_figures ${stage}_close0] nets setup hold
    set kept_rounds 0
    set skip_limits 0
    for {set round 1} {1} {incr round} {
        set drivers [expr {$skip_limits ? {} : [weak_drivers $block $nets]}]
        if {![dict size $nets] && $hold >= 0} {
            return [list 1 $kept_rounds]
        }
        if {$round > $rounds || (![dict size $drivers] && $hold >= 0)} {
            return [list 0 $kept_rounds]
        }

        trial_begin
        set before [net_pins $block]
        remove_fillers
        global_route -start_incremental

        # Cells in place stay locked, since repairs that moved them changed the pins of 1,900 nets for 24 repaired.
        # Drivers are raised rather than buffered: the repair's buffers along long routed nets cost the refill
        # unit's bus data 190 ps of setup, and 250 ps once routed (layout T54).
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        if {[dict size $drivers]} {
            dict for {inst master} $drivers {
                replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $master
                $inst setPlacementStatus PLACED
            }
        } else {
            repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        uplevel #0 $fill
        check_placement

        set count [drop_changed_wires $block $before]
        puts "${stage}_close$round: [expr {[dict size $drivers] ? "[dict size $drivers] drivers raised" : "hold"}], $count nets touched"
        global_route -end_incremental
        global_connect
        if {$count} {
            detailed_route {*}$route_args
        }
        global_connect

        lassign [closing_figures ${stage}_close$round] new_nets new_setup new_hold
        set fewer [expr {[dict size $new_nets] < [dict size $nets] || ([dict size $new_nets] == [dict size $nets] && $new_hold > $hold)}]
        set keep [expr {$fewer && [dict size $new_nets] <= [dict size $nets] && $new_hold >= min($hold, 0)
            && $new_setup >= $setup - 10}]
        trial_end $keep
        if {$keep} {
            incr kept_rounds
            lassign [list $new_nets $new_setup $new_hold] nets setup hold
        } else {
            puts "${stage}_close$round taken back"
            if {![dict size $drivers]} {
                return [list 0 $kept_rounds]
            }
            set skip_limits 1
        }
    }
}
