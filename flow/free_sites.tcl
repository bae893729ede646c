proc subtract_span {spans low high} {
    set left {}
    foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
            lappend left $span
            continue
        }
        if {$a < $low} { lappend left [list $a $low] }
        if {$high < $b} { lappend left [list $high $b] }
    }
    return $left
}

proc intersect_spans {first second} {
    set common {}
    foreach one $first {
        foreach other $second {
            set low [expr {max([lindex $one 0], [lindex $other 0])}]
            set high [expr {min([lindex $one 1], [lindex $other 1])}]
            if {$low < $high} { lappend common [list $low $high] }
        }
    }
    return $common
}

proc free_sites_block {x0 y0 x1 y1} {
    set rows {}
    foreach row $::free_rows {
        lassign $row y height orient origin site spans
        if {$y < $y1 && $y + $height > $y0} {
            set spans [subtract_span $spans $x0 $x1]
        }
        lappend rows [list $y $height $orient $origin $site $spans]
    }
    set ::free_rows $rows
}

# The rows less macros with their halos, placement blockages and cells that
# are fixed or kept already, for cells fixed before legal placement. Rows at
# one height are merged, so ::free_rows holds, bottom up,
# {y height orient origin site_width free_spans}.
proc free_sites_init {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set by_height [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {![dict exists $by_height $y]} {
            set site [$row getSite]
            dict set by_height $y [list $y [$box dy] [$row getOrient] [lindex [$row getOrigin] 0] [$site getWidth] {}]
        }
        set entry [dict get $by_height $y]
        lset entry 5 [lsort -integer -index 0 [concat [lindex $entry 5] [list [list [$box xMin] [$box xMax]]]]]
        dict set by_height $y $entry
    }
    set ::free_rows [lsort -integer -index 0 [dict values $by_height]]

    # macros and halos
    lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            free_sites_block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
        } elseif {[$inst isFixed] || ([$inst isDoNotTouch] && [$inst isPlaced]
                   && ![string match revision_* [$inst getName]])} {
            free_sites_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }

    # soft ones too, as they keep the channel mouths clear
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        free_sites_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# nearest place, in routed length from the middle of the block to (x, y), for
# a block of rows_needed rows by width; {cost row x} or {} if none
proc free_sites_find {width rows_needed x y} {
    set count [llength $::free_rows]
    set starts {}
    for {set index 0} {$index + $rows_needed <= $count} {incr index} {
        set bottom [lindex $::free_rows $index]
        set top [lindex $::free_rows [expr {$index + $rows_needed - 1}]]
        set middle [expr {([lindex $bottom 0] + [lindex $top 0] + [lindex $top 1]) / 2}]
        lappend starts [list [expr {abs($middle - $y)}] $index]
    }

    set best {}
    foreach start [lsort -integer -index 0 $starts] {
        lassign $start dy index
        if {[llength $best] && $dy >= [lindex $best 0]} break

        lassign [lindex $::free_rows $index] row_y height orient origin site spans
        set edge $row_y
        set contiguous 1
        for {set next 1} {$next < $rows_needed} {incr next} {
            set row [lindex $::free_rows [expr {$index + $next}]]
            set edge [expr {$edge + $height}]
            if {[lindex $row 0] != $edge} { set contiguous 0; break }
            set spans [intersect_spans $spans [lindex $row 5]]
        }
        if {!$contiguous} continue

        foreach span $spans {
            lassign $span a b
            set low [expr {$origin - (($origin - $a) / $site) * $site}]
            set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
            if {$low > $high} continue
            set wanted [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
            set left [expr {min(max($wanted, $low), $high)}]
            set cost [expr {$dy + abs($left + $width / 2 - $x)}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $index $left]
            }
        }
    }
    return $best
}

proc shelf_width {shelf} {
    set width 0
    foreach inst $shelf { incr width [[$inst getMaster] getWidth] }
    return $width
}

# Shelves are lists of instances, one row each from the bottom up, set
# abutting from the left edge in the orientation of their row.
proc free_sites_put {shelves spot} {
    lassign $spot cost index left
    set width 0
    foreach shelf $shelves { set width [expr {max($width, [shelf_width $shelf])}] }
    foreach shelf $shelves {
        lassign [lindex $::free_rows $index] y height orient
        set x $left
        foreach inst $shelf {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr index
    }
    set bottom [lindex $::free_rows [lindex $spot 1] 0]
    free_sites_block $left $bottom [expr {$left + $width}] [expr {$y + $height}]
}

# places the shelves at the free spot nearest (x, y) and returns
# {cost orient x y} of their lower left corner
proc free_sites_place {shelves x y} {
    set width 0
    foreach shelf $shelves { set width [expr {max($width, [shelf_width $shelf])}] }
    set spot [free_sites_find $width [llength $shelves] $x $y]
    if {![llength $spot]} {
        error "no free sites for [llength $shelves] rows of [expr {double($width) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
    }
    free_sites_put $shelves $spot
    lassign $spot cost index left
    lassign [lindex $::free_rows $index] bottom height orient
    list $cost $orient $left $bottom
}
