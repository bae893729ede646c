# Utilization of the final layout as the architecture defines it: the area of
# the standard cells and macros over the core, fill cells left out, and the
# standard-cell density outside the macros.
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master isFiller]} {
        incr fill
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {!$cells || !$macros} { error "utilization: the final layout has $cells cells and $macros macros" }

set report [open $::env(REPORTS_DIR)/6_utilization.txt w]
puts $report [format "core %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts $report [format "cells %d, %.0f um2; macros %d, %.0f um2; fill cells %d, not counted" \
    $cells $cell_area $macros $macro_area $fill]
puts $report [format "utilization %.1f %%, cell density outside the macros %.1f %%" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $report
