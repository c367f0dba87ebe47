# deliberate test bug: the SI pin of one stitched flop is left open in the
# final database, which cuts its chain in two, so check_chains must fail
read_db build/flow/6_final.odb

set flop ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        set flop $inst
        break
    }
}
if {$flop eq ""} {
    error "fault: no stitched flop found"
}
[$flop findITerm SI] disconnect
puts "fault: SI of [$flop getName] left open"

write_db build/flow/6_final.odb
