set level $::env(LEVEL)
set out $::env(OUT)

read_db $::env(ODB)
write_verilog $out/$level.v

# The top has no supply terminals, since its bumps are not in the database. For its abstract alone,
# each supply net gets a terminal whose pins are that net's straps on its highest layer.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || [llength [$net getBTerms]]} {
        continue
    }
    set top_layer ""
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && ($top_layer eq "" || [[$wire getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel])} {
                set top_layer [$wire getTechLayer]
            }
        }
    }
    if {$top_layer eq ""} {
        error "supply net [$net getName] has no straps"
    }
    set terminal [odb::dbBTerm_create $net [$net getName]]
    $terminal setSigType [$net getSigType]
    $terminal setIoType INOUT
    set pin [odb::dbBPin_create $terminal]
    $pin setPlacementStatus FIRM
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top_layer} {
                odb::dbBox_create $pin $top_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            }
        }
    }
    puts "abstract: [$net getName] pins on [$top_layer getName]"
}
write_abstract_lef -bloat_occupied_layers $out/$level.lef
