# deliberate test bug: VDD gets extra straps 0.4 um wide every 2 um on M6 and
# M7, which takes far more than a fifth of their tracks, so check_straps must fail
read_db build/flow/6_final.odb
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set core [$block getCoreArea]
set wire [odb::dbSWire_create $vdd ROUTED]
set width [ord::microns_to_dbu 0.4]
set pitch [ord::microns_to_dbu 2.0]

foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        for {set x [expr {[$core xMin] + $pitch}]} {$x + $width < [$core xMax]} {incr x $pitch} {
            odb::dbSBox_create $wire $layer $x [$core yMin] [expr {$x + $width}] [$core yMax] STRIPE
        }
    } else {
        for {set y [expr {[$core yMin] + $pitch}]} {$y + $width < [$core yMax]} {incr y $pitch} {
            odb::dbSBox_create $wire $layer [$core xMin] $y [$core xMax] [expr {$y + $width}] STRIPE
        }
    }
}
puts "fault: [llength [$wire getWires]] extra VDD straps on M6 and M7"

write_db build/flow/6_final.odb
