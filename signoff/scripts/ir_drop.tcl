set level $::env(LEVEL)
set limit $::env(LIMIT_PCT)
set report_dir $::env(REPORT_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
source flow/drop.tcl

# memories at the specification's peak power in mW
set macro_mw {fakeram_256x64 2.5 fakeram7_64x28 0.6 fakeram7_64x256 6.0}

# logic at its power on the sustained run, from sign-off's instance table of each level
proc read_power {path} {
    set file [open $path]
    if {[gets $file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "drop: $path has no instance table"
    }
    set powers {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] inst cell internal switching leakage total
        if {[llength [split $line \t]] != 6 || ![string is double -strict $total]} {
            error "drop: unread line in $path: $line"
        }
        dict set powers $inst [list $cell $total]
    }
    close $file
    if {![dict size $powers]} {
        error "drop: $path lists no instance"
    }
    return $powers
}

# a partition's power: its logic as measured, its memories at the specification's figures
set part_logic 0.0
set part_macros 0.0
dict for {inst entry} [read_power $::env(PART_POWER)] {
    lassign $entry cell watts
    if {[dict exists $macro_mw $cell]} {
        set part_macros [expr {$part_macros + 1e-3 * [dict get $macro_mw $cell]}]
    } else {
        set part_logic [expr {$part_logic + $watts}]
    }
}
if {$level eq "l1c_top"} {
    set powers [read_power $::env(TOP_POWER)]
} else {
    set powers [read_power $::env(PART_POWER)]
}

# every placed instance takes its power, and one that the table lacks stops the run
set total 0.0
set counts {logic 0 macro 0 partition 0}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cell [[$inst getMaster] getName]
    if {$cell eq "l1c_part"} {
        set watts [expr {$part_logic + $part_macros}]
        dict incr counts partition
    } elseif {[dict exists $macro_mw $cell]} {
        set watts [expr {1e-3 * [dict get $macro_mw $cell]}]
        dict incr counts macro
    } elseif {[dict exists $powers $name]} {
        set watts [lindex [dict get $powers $name] 1]
        dict incr counts logic
    } elseif {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} || [string match DECAP* $cell]} {
        continue
    } else {
        error "drop: $name ($cell) is not in the power table"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
}
puts [format "DROP %s power %.1f mW: %d logic cells, %d memories, %d partitions at %.1f mW (%.1f mW of memories)" \
    $level [expr {1e3 * $total}] [dict get $counts logic] [dict get $counts macro] [dict get $counts partition] \
    [expr {1e3 * ($part_logic + $part_macros)}] [expr {1e3 * $part_macros}]]

# sources: the bumps at the top, the supply pins on M6 in a partition
if {$level eq "l1c_top"} {
    source flow/top/bumps.tcl
    foreach net {VDD VSS} {
        set feeds [bump_feeds $net]
        if {![llength $feeds]} {
            error "drop: no bump feeds $net"
        }
        set pin [odb::dbBPin_create [odb::dbBTerm_create [$block findNet $net] ${net}_bumps]]
        foreach feed $feeds {
            odb::dbBox_create $pin [$tech findLayer M9] {*}$feed
        }
        $pin setPlacementStatus FIRM
        puts "DROP $level $net fed at [llength $feeds] points under [llength [lsearch -all -index 0 $bumps $net]] bumps"
    }
}

set supply 0.7
set status PASS
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
}
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    analyze_power_grid -net $net -voltage_file $report_dir/$net.voltage.csv -error_file $report_dir/$net.errors.txt \
        -enable_em -em_outfile $report_dir/$net.current.csv
    lassign [worst_drop $report_dir/$net.voltage.csv $volts $supply] percent millivolts where
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set status FAIL
    }
    puts [format "DROP %s %s %s %.3f%% (at most %.2f), %.2f mV at %s" $level $net $verdict $percent $limit $millivolts $where]
}
puts "DROP $level $status"
if {$status ne "PASS"} {
    exit 1
}
