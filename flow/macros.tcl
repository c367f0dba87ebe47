# Alewife-RDC table macros, halos and taps
source flow/common.tcl
read_stage 2_2_scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Two rows of eight, flush with the north and south core edges. In each row a
# lane's pair of tables (lags 0 and 1, then 2 and 3) faces across a channel,
# and pairs abut back to back. The row ends short of the east edge to leave
# the output band.
set master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set channel 16.0
set east_band 16.0
set pair_pitch [expr {2 * $macro_width + $channel}]
set row_x0 [expr {$core_x1 - $east_band - 4 * $pair_pitch}]
check {$row_x0 - $core_x0 > 30} "west band of [expr {$row_x0 - $core_x0}] um is too narrow"

# The pins sit on the macro's west edge, read data at the south end. MY puts
# them on the east edge. South-row macros are flipped north-south so that the
# read data faces the middle band.
set rows {
    south {lanes {0 1} west_orient R180 east_orient MX}
    north {lanes {2 3} west_orient MY east_orient R0}
}

foreach inst [macros] {
    set name [$inst getName]
    check {[regexp {lane\D*(\d+)\D.*lag\D*(\d+)} $name -> lane lag]} "no lane and lag in $name"
    foreach {row setting} $rows {
        set slot [lsearch [dict get $setting lanes] $lane]
        if {$slot < 0} {
            continue
        }
        set pair [expr {2 * $slot + $lag / 2}]
        set x [expr {$row_x0 + $pair * $pair_pitch}]
        if {$lag % 2 == 0} {
            set orient [dict get $setting west_orient]
        } else {
            set x [expr {$x + $macro_width + $channel}]
            set orient [dict get $setting east_orient]
        }
        # place_macro rounds the position up to put the pins on the M4 tracks,
        # so the north row asks one track (48 nm) lower to stay in the core.
        if {$row eq "south"} {
            set y $core_y0
        } else {
            set y [expr {$core_y1 - $macro_height - 0.048}]
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "lane %d lag %d, %s row, %s at %.3f %.3f (asked %.3f %.3f)" $lane $lag $row $orient \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $x $y]
    }
}

# Snapping to the tracks may move a macro slightly, never out of the core.
foreach inst [macros] {
    set box [$inst getBBox]
    check {[$inst isPlaced]} "[$inst getName] is not placed"
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "[$inst getName] leaves the core"
}

# Rows stop 1 um short of a macro's long edges and 0.54 um from its ends, which
# leaves the 16 um channels 14 um of rows: the least that still gets taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 0.54

write_stage 2_3_macros
