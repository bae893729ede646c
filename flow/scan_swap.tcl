source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}

# Each flop is replaced by its scan twin under the same name and on the same
# nets, with the scan enable joined now. The scan input stays open until the
# chains are stitched after the first global placement.
foreach name $flops {
    set inst [$block findInst $name]
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $enable
}

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr left }
}
if {$left > 0} { error "$left flops have no scan twin" }
puts "scan: [llength $flops] flops replaced by scan flops"
