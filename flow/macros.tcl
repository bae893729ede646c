set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# the one macro of a master whose instance path holds the wrapper's name
proc find_macro {master wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one $master under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}

set bank RM_IHPSG13_1P_1024x64_c2_bm_bist
set table RM_IHPSG13_1P_1024x32_c2_bm_bist
set rows [list \
    [list R0 [find_macro $bank u_bank0] [find_macro $table u_table0] [find_macro $bank u_bank1]] \
    [list MX [find_macro $bank u_bank2] [find_macro $table u_table1] [find_macro $bank u_bank3]]]

# The three macros of a row leave four equal channels, at the two sides and
# between them, and both rows share them so that the channels run through.
set row_width 0.0
foreach inst [lrange [lindex $rows 0] 1 end] {
    set row_width [expr {$row_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set channel [expr {($core_x1 - $core_x0 - $row_width) / 4}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
if {$channel < 2 * $halo_x} {
    error "channels of [format %.1f $channel] um leave no room beside the macro halos"
}

# The north row is flush with the core's north edge, pins facing south; the
# second row lies a lane channel lower, mirrored so that its pins face north.
set top $core_y1
foreach row $rows {
    set orientation [lindex $row 0]
    set height [expr {double([[[lindex $row 1] getMaster] getHeight]) / $dbu}]
    set y [expr {$top - $height}]
    set x [expr {$core_x0 + $channel}]
    foreach inst [lrange $row 1 end] {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set x [expr {round($x / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $channel}]
    }
    set top [expr {$y - $::env(LANE_CHANNEL_HEIGHT)}]
}

# a placement halo on every macro, given as its widths at the four sides
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Soft blockages keep global placement out of the mouths of the channels
# between the macros of each row, where global routing crowds at the macros'
# corners. Each reaches the mouth's depth into the lane channel beyond the
# halo and as far back into the channel itself, because cells at the inner
# end of a channel turn all their wires into its mouth. It also covers the
# lane channel over both corners, where the wires that leave the mouth
# sideways turn round the macro.
set depth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * $dbu)}]
foreach row $rows {
    set orientation [lindex $row 0]
    set insts [lrange $row 1 end]
    foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
        set x0 [expr {[[$west getBBox] xMax] - $depth}]
        set x1 [expr {[[$east getBBox] xMin] + $depth}]
        if {$orientation eq "R0"} {
            set edge [[$west getBBox] yMin]
            set y0 [expr {$edge - round($halo_y * $dbu) - $depth}]
            set y1 [expr {$edge + $depth}]
        } else {
            set edge [[$west getBBox] yMax]
            set y0 [expr {$edge - $depth}]
            set y1 [expr {$edge + round($halo_y * $dbu) + $depth}]
        }
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
    }
}
