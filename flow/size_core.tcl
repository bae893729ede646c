source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $::scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core from the target utilization and the outline's aspect
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set grown_area [expr {$cell_area * (1 + $::env(CORE_GROWTH_PERCENT) / 100.0)}]
set core_area [expr {($grown_area + $macro_area) / ($::env(CORE_TARGET_UTILIZATION) / 100.0)}]
set aspect $::env(CORE_WIDTH_PER_HEIGHT)
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]

# The die margin is a whole number of sites across and of rows up, as the
# floorplan puts rows on that grid from the die's origin.
set space_x [expr {ceil($::env(CORE_DIE_SPACE) / $site_width) * $site_width}]
set space_y [expr {ceil($::env(CORE_DIE_SPACE) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $space_x}]
set die_height [expr {$core_height + 2 * $space_y}]

set sized_width $core_width
set sized_height $core_height
if {![info exists ::env(CORE_AREA)] || $::env(CORE_AREA) eq ""} {
    set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $space_x $space_y \
        [expr {$space_x + $core_width}] [expr {$space_y + $core_height}]]
    set outline "sized"
} else {
    lassign $::env(CORE_AREA) x0 y0 x1 y1
    set core_width [expr {$x1 - $x0}]
    set core_height [expr {$y1 - $y0}]
    set outline "frozen"
}

set report [open $::env(REPORTS_DIR)/2_core_size.txt w]
puts $report [format "cell area with scan flops  %12.1f um2" $cell_area]
puts $report [format "grown by %s%%               %12.1f um2" $::env(CORE_GROWTH_PERCENT) $grown_area]
puts $report [format "macro area                 %12.1f um2" $macro_area]
puts $report [format "core sized from netlist    %8.2f x %.2f um" $sized_width $sized_height]
puts $report [format "core, %-6s               %8.2f x %.2f um" $outline $core_width $core_height]
puts $report [format "utilization now            %12.1f %%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "utilization grown          %12.1f %%" \
    [expr {100 * ($grown_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "core $::env(CORE_AREA) in die $::env(DIE_AREA), $outline"
