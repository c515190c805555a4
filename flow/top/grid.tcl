set out $::env(RESULTS)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $out/2_1_floorplan.odb
source flow/top/bumps.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and band straps, as in the partition
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# one M6 pair runs along the port buffer rows north of the partitions, which no other M6 strap reaches
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "l1c_part" ? $inst : [continue]}}]
set part_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set halo 2.0
set port_rows_centre [expr {(($part_top + [$core yMax]) / double($dbu) + $halo) / 2.0}]
set m6_offset [expr {fmod($port_rows_centre - $core_y - (2 * 0.288 + 0.096) / 2.0, 5.4)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset

# straps above M6
# Each layer repeats at a pitch that divides the bump pitch, so every pad covers straps of both nets.
# The offsets aim VDD a quarter pitch right of (or above) a bump column (or row) and VSS three quarters,
# but pdngen moves the straps by up to a few microns from there.
proc bump_offset {first_bump origin pitch width} {
    set centre [expr {$first_bump + $pitch / 4.0 - $origin - $width / 2.0}]
    return [expr {fmod(fmod($centre, $pitch) + $pitch, $pitch)}]
}
set m7_width 0.544
set m7_pitch 10.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [bump_offset $bump_x0 $core_x $m7_pitch $m7_width]
# wide straps on M8 and M9 keep the wide-metal spacing of 1 um, and M8 is at most 2 um wide
set m8_width 1.4
set m8_pitch 5.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset [bump_offset $bump_y0 $core_y $m8_pitch $m8_width]
set m9_width 4.0
set m9_pitch 10.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset [bump_offset $bump_x0 $core_x $m9_pitch $m9_width]

# vias
# V6 and V8 arrays get a wider cut pitch than the via rules give, which the DRC deck asks for
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions join the M7 straps from their own M6 pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells l1c_part -halo [lrepeat 4 $halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# buffer macros have their supply pins on M4
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells fakeram7_64x256 -halo [lrepeat 4 $halo]
add_pdn_connect -grid buffer -layers {M4 M5}

pdngen

# dense M7 over the partitions
# Sign-off's drop analysis feeds a partition's M6 supply pins at their middle and west end only, so a V6
# stack must land close to both. A second pass adds M7 straps over each partition at a fifth of the top's
# M7 pitch, on the pattern of the top's own straps, which stay whole and so still reach the port rows
# north of the partitions. pdngen drops the added straps that fall on the top's. The top routes no
# signal on M7 over a partition.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
set vdd_m7 {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire getDY] > 0.9 * [$core dy]} {
            lappend vdd_m7 [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
}
set part_m7_pitch [expr {$m7_pitch / 5.0}]
foreach inst $partitions {
    set grid dense_[lsearch $partitions $inst]
    set offset [expr {fmod([lindex $vdd_m7 0] - [[$inst getBBox] xMin] / double($dbu), $part_m7_pitch)}]
    # pdngen takes instance names as patterns, so their backslashes and brackets are escaped
    set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] -halo [lrepeat 4 $halo] \
        -starts_with POWER
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$part_m7_pitch / 2 - $m7_width}] \
        -pitch $part_m7_pitch -offset [expr {fmod($offset + $part_m7_pitch, $part_m7_pitch)}]
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid $grid -layers {M7 M8}
}
pdngen

# the bumps are no terminals of the database and feed the drop analysis as sources instead
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}
write_db $out/2_2_grid.odb
write_def $out/2_2_grid.def
