foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        [$inst findITerm VSS] connect [$block findNet VDD]
        break
    }
}
