set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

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

proc place_at {inst x y orientation} {
    set x [expr {round($x / $::site_width) * $::site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc microns {inst side} {
    expr {double([[$inst getMaster] get$side]) / $::dbu}
}

set bank RM_IHPSG13_1P_1024x64_c2_bm_bist
set table RM_IHPSG13_1P_1024x32_c2_bm_bist
set bank0 [find_macro $bank u_bank0]
set bank1 [find_macro $bank u_bank1]
set table0 [find_macro $table u_table0]

# Both banks are flush with the north edge, pins facing south, with three
# equal channels at the sides and between them.
set bank_width [microns $bank0 Width]
set bank_height [microns $bank0 Height]
set channel [expr {($core_x1 - $core_x0 - 2 * $bank_width) / 3}]
if {$channel < 2 * $halo_x} {
    error "channels of [format %.1f $channel] um leave no room beside the macro halos"
}
set north_y [expr {$core_y1 - $bank_height}]
place_at $bank0 [expr {$core_x0 + $channel}] $north_y R0
place_at $bank1 [expr {$core_x0 + 2 * $channel + $bank_width}] $north_y R0

# The table SRAM lies a lane channel below bank 0 at the west end, mirrored
# so that its pins face north into the channel, beside the registers and
# the ingress.
set table_y [expr {$north_y - $::env(LANE_CHANNEL_HEIGHT) - [microns $table0 Height]}]
place_at $table0 [expr {$core_x0 + $channel}] $table_y MX

# a placement halo on every macro, given as its widths at the four sides
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
        [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# A soft blockage keeps global placement out of the mouth of the channel
# between the banks, where global routing crowds at the banks' corners, as
# in the two-lane block.
set depth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * $dbu)}]
set x0 [expr {[[$bank0 getBBox] xMax] - $depth}]
set x1 [expr {[[$bank1 getBBox] xMin] + $depth}]
set edge [[$bank0 getBBox] yMin]
set blockage [odb::dbBlockage_create $block $x0 [expr {$edge - round($halo_y * $dbu) - $depth}] $x1 [expr {$edge + $depth}]]
$blockage setSoft
