# deliberate test bug: every LVT and RVT logic cell of the final database
# becomes its SLVT twin, so check_slvt must fail
read_db build/flow/6_final.odb
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(\w+)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "fault: $swapped cells swapped to SLVT"

write_db build/flow/6_final.odb
