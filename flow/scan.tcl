# Alewife-RDC scan flops
source flow/common.tcl
read_stage 2_1_floorplan

# Every flop becomes its scan twin of the same drive and flavour. The masters
# differ in pin count, so each flop is rebuilt under its own name.
# SDFH has only QN, like DFFHQN, so the data path keeps its polarity.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
check {$scan_enable ne "NULL"} "no scan_en net"

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# Any other flop would leave a register out of the chains.
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
check {[llength $plain] == 0} "flops without a scan twin: [lrange $plain 0 9]"
check {$swapped > 0} "no flops found"
puts "scan: $swapped flops swapped to SDFH"

write_stage 2_2_scan
