# Alewife-RDC power grid
source flow/common.tcl
read_stage 2_4_pins

set block [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 strap pitch is a quarter of the macro pair pitch, aligned so that a
# VDD and a VSS strap cross every macro. VDD and VSS alternate at half pitch.
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_64x64] getWidth]]
set pair_pitch [expr {2 * $macro_width + 16.0}]
set strap_pitch [expr {$pair_pitch / 4}]
set row_x0 1e9
foreach inst [macros] {
    set row_x0 [expr {min($row_x0, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
}
set first_strap [expr {$row_x0 + $macro_width / 2 - $strap_pitch / 4}]
set m7_offset [expr {fmod($first_strap - $core_x0, $strap_pitch)}]

# Each table macro draws about 10 mA through the straps over it. At 0.288 um
# a single strap pair dropped 11 mV of the 21 mV limit along the strap alone.
# Over the macros each strap is drawn twice, further below, so 0.416 um keeps
# M7 under its 20% share.
set strap_width 0.416
set m7_offset [expr {$m7_offset - ($strap_width - 0.288) / 2}]

# M6 runs parallel to the rails, and an M2 to M7 stack cannot pass an M6 strap.
# Each M6 strap is therefore a bundle of four minimum-width wires on the row
# centres, clear of every rail. VDD and VSS bundles alternate every 15 rows.
set row_height 0.27
set m6_pitch [expr {30 * $row_height}]
set m6_offset [expr {14.5 * $row_height}]

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach wire {0 1 2 3} {
    add_pdn_stripe -grid core -layer M6 -width 0.032 -spacing [expr {$m6_pitch / 2 - 0.032}] \
        -pitch $m6_pitch -offset [expr {$m6_offset + $wire * $row_height}] -starts_with POWER
}
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset $m7_offset -starts_with POWER -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
# The default arrays of these stacks put their V6 cuts 34 nm apart under the
# 0.416 um straps (V6.S.1-2-3 wants 45). At 78 nm the M5 landings came out an
# even multiple of the M5 width (M5.W.3), so 80 nm as in the macro grid.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
# The router's default V6 arrays stand closer than the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Over a macro the M7 straps drop to its M4 supply pins. Nothing is drawn on M5.
define_pdn_grid -name macro -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
# 80 nm keeps the V6 cuts 48 nm apart and makes the M5 landings 0.344 um wide.
# At 78 nm they were 0.336 um, an even multiple of the M5 width (M5.W.3).
add_pdn_connect -grid macro -layers {M4 M7} -cut_pitch {0.08 0.08}

pdngen

# pdngen ends each M6 strap flush with the last M7 strap it meets, so the V6
# there lacks its 11 nm end enclosure (V6.M6.EN.1). Such ends are carried one
# M6 pitch past the M7 strap. Short M6 shapes are via landings and are left.
set overhang [ord::microns_to_dbu 0.064]
set extended 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set m6_straps {}
    set m7_straps {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "M6" && [$shape getDX] > [ord::microns_to_dbu 1.0]} {
                lappend m6_straps $shape
            } elseif {$layer eq "M7"} {
                lappend m7_straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set swire [lindex [$net getSWires] 0]
    foreach shape $m6_straps {
        set layer [$shape getTechLayer]
        foreach strap $m7_straps {
            lassign $strap x0 y0 x1 y1
            if {[$shape yMin] < $y0 || [$shape yMax] > $y1} {
                continue
            }
            if {[$shape xMin] >= $x0 && [$shape xMin] <= $x1} {
                odb::dbSBox_create $swire $layer [expr {$x0 - $overhang}] [$shape yMin] [$shape xMin] [$shape yMax] STRIPE
                incr extended
            }
            if {[$shape xMax] >= $x0 && [$shape xMax] <= $x1} {
                odb::dbSBox_create $swire $layer [$shape xMax] [$shape yMin] [expr {$x1 + $overhang}] [$shape yMax] STRIPE
                incr extended
            }
        }
    }
}
puts "M6 strap ends extended: $extended"

# Over each macro, each rail's strap and its stacks to the M4 pins are drawn
# again 16 M7 pitches (1.024 um) nearer the macro's centre, and an M6 bar joins
# each stack to its copy. The table current then enters every pin at two
# points, and the M4 pins carry it half as far.
set shift [ord::microns_to_dbu 1.024]
set copied 0
foreach inst [macros] {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set swire [lindex [$net getSWires] 0]
        set straps {}
        set stacks {}
        set pads {}
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    if {$y > [$box yMin] && $y < [$box yMax]} {
                        lappend stacks $shape
                    }
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                set inside [expr {[$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]}]
                if {$layer eq "M7" && $inside && [$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax]} {
                    lappend straps $shape
                } elseif {($layer eq "M5" || $layer eq "M6") && $inside
                          && [$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax]} {
                    lappend pads $shape
                }
            }
        }
        foreach strap $straps {
            set middle [expr {([$strap xMin] + [$strap xMax]) / 2}]
            set step [expr {$middle < $centre ? $shift : -$shift}]
            set low 1e12
            set high -1e12
            foreach stack $stacks {
                lassign [$stack getViaXY] x y
                if {$x < [$strap xMin] || $x > [$strap xMax]} {
                    continue
                }
                set via [$stack getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$stack getTechVia]
                }
                odb::dbSBox_create $swire $via [expr {$x + $step}] $y [$stack getWireShapeType]
                set low [expr {min($low, $y)}]
                set high [expr {max($high, $y)}]
            }
            check {$high > $low} "no stacks under the $name strap over [$inst getName]"
            foreach pad $pads {
                set pad_middle [expr {([$pad xMin] + [$pad xMax]) / 2}]
                if {$pad_middle < [$strap xMin] || $pad_middle > [$strap xMax]} {
                    continue
                }
                set layer [$pad getTechLayer]
                if {[$layer getName] eq "M5"} {
                    odb::dbSBox_create $swire $layer [expr {[$pad xMin] + $step}] [$pad yMin] \
                        [expr {[$pad xMax] + $step}] [$pad yMax] STRIPE
                } else {
                    odb::dbSBox_create $swire $layer [expr {min([$pad xMin], [$pad xMin] + $step)}] [$pad yMin] \
                        [expr {max([$pad xMax], [$pad xMax] + $step)}] [$pad yMax] STRIPE
                }
            }
            set half [expr {([$strap xMax] - [$strap xMin]) / 2}]
            odb::dbSBox_create $swire [$strap getTechLayer] [expr {$middle + $step - $half}] [expr {int($low) - $half}] \
                [expr {$middle + $step + $half}] [expr {int($high) + $half}] STRIPE
            incr copied
        }
    }
}
puts "straps drawn again over the macros: $copied"

# Every supply pin must be on its net, and each net must be whole.
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check {[llength $loose] == 0} "[llength $loose] supply pins unconnected: [lrange $loose 0 9]"
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage 2_5_pdn
