set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $memories/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_def $::env(PLACED_DEF)

# The grid covers the cells, so this copy of the layout drops it.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin 40
save_image -resolution 4 -area [list -$margin -$margin \
    [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]] $::env(PICTURE)
