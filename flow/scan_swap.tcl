# SCAN FLIP-FLOP SWAP
# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as its SDFH twin
# under the same name and on the same D, CLK and QN nets. SI and SE stay open
# until the chains are stitched after global placement.
set db [ord::get_db]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_\w+)$} $master_name -> edge drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
            lappend unswapped "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}${drive}_${suffix}]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        lappend unswapped "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && $net ne ""} {
            lappend connections $pin $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}

puts "scan: $swapped flip-flops swapped to scan flip-flops"
if {[llength $unswapped]} {
    puts "scan: [llength $unswapped] registers have no scan twin and stay off the chains"
    foreach entry [lrange $unswapped 0 19] {
        puts "  $entry"
    }
}
