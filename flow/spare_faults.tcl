read_db $::env(SOURCE_DB)
source [file join [file dirname [info script]] trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(SPARE_FAULT)

proc spare_of {master {cluster *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} { error "no spare $master in cluster $cluster" }
    lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found] 0
}

# The database refuses to edit FIRM and dont_touch cells and dont_touch
# nets, and spare and revision cells are all of these, so each edit clears
# those marks first and sets them again after.
proc release {inst} {
    set state [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
    $inst setDoNotTouch 0
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
    return $state
}

proc restore {inst state} {
    $inst setPlacementStatus [lindex $state 1]
    $inst setDoNotTouch [lindex $state 0]
}

proc rewire {iterm net} {
    set inst [$iterm getInst]
    set state [release $inst]
    set nets [lsort -unique [concat [expr {[$iterm getNet] eq "NULL" ? {} : [$iterm getNet]}] $net]]
    set kept [lmap each $nets { $each isDoNotTouch }]
    foreach each $nets { $each setDoNotTouch 0 }
    $iterm disconnect
    if {$net ne ""} { $iterm connect $net }
    foreach each $nets flag $kept { $each setDoNotTouch $flag }
    restore $inst $state
}

proc remove {inst} {
    release $inst
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set nets [lsort -unique $nets]
    set kept [lmap each $nets { $each isDoNotTouch }]
    foreach each $nets { $each setDoNotTouch 0 }
    odb::dbInst_destroy $inst
    foreach each $nets flag $kept { $each setDoNotTouch $flag }
}

proc cluster_of {inst} {
    regexp {^spare_(\d{3})_} [$inst getName] -> cluster
    return $cluster
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tie_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B} ? $iterm : [continue]}
    }
}

proc design_scan_flop {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]] &&
            [lindex [port_behind [$inst findITerm SCE]] 0] eq "scan_en" && [[$inst findITerm Q] getNet] ne "NULL"} {
            return $inst
        }
    }
    error "no scan flop of the design found"
}

switch $fault {
    whole {
        set line "0 faults"
    }
    cluster {
        # the cluster with the most logic cells within 250 um, whose loss is
        # the likeliest to leave some of them short
        set radius [expr {250 * $dbu}]
        set centres {}
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d{3})_} [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
                dict lappend centres [cluster_of $inst] {*}[centre $inst]
            }
        }
        set logic {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [regexp {^(spare|revision)_} [$inst getName]]} continue
            lappend logic {*}[centre $inst]
        }
        set best ""
        set best_count -1
        dict for {cluster points} $centres {
            lassign $points x0 y0
            set count 0
            foreach {x y} $logic {
                if {abs($x - $x0) + abs($y - $y0) <= $radius} { incr count }
            }
            if {$count > $best_count} {
                set best $cluster
                set best_count $count
            }
        }
        foreach inst [$block getInsts] {
            if {[string match spare_${best}_* [$inst getName]]} { remove $inst }
        }
        puts "removed cluster $best, $best_count logic cells within 250 um"
        set line "FAULT: spare pitch: "
    }
    flop {
        set flop [spare_of sg13g2_sdfrbpq_1]
        set cluster [cluster_of $flop]
        remove $flop
        set line "FAULT: spare count: cluster $cluster has 3 sg13g2_sdfrbpq_1, expected 4"
    }
    pair-missing {
        remove [$block findInst revision_3_high]
        set line "FAULT: revision pair: revision_3_high is missing"
    }
    pair-apart {
        set high [$block findInst revision_3_high]
        lassign [$high getLocation] x y
        set state [release $high]
        $high setLocation [expr {$x + 10 * $dbu}] $y
        restore $high $state
        set line "FAULT: revision pair: revision_3_low and revision_3_high are not side by side"
    }
    untied {
        set gate [spare_of sg13g2_nand2_1]
        rewire [$gate findITerm B] ""
        set line "FAULT: spare tie: [$gate getName] B is not on a tie cell of cluster [cluster_of $gate]"
    }
    tie-load {
        # whole cells of the cluster move onto one tie cell until it drives 9 or more
        set tie [spare_of sg13g2_tielo]
        set cluster [cluster_of $tie]
        set net [[$tie findITerm L_LO] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        foreach inst [$block getInsts] {
            if {$loads > 8} break
            if {![string match spare_${cluster}_* [$inst getName]] || $inst eq $tie} continue
            set inputs [tie_inputs $inst]
            if {[llength $inputs] == 0 || [[lindex $inputs 0] getNet] eq $net} continue
            foreach iterm $inputs {
                rewire $iterm $net
                incr loads
            }
        }
        set line "FAULT: spare tie: [$tie getName] drives $loads inputs"
    }
    scan-data {
        set flop [spare_of sg13g2_sdfrbpq_1]
        set chained [design_scan_flop]
        rewire [$flop findITerm SCD] [[$chained findITerm Q] getNet]
        set line "FAULT: spare chain: [$flop getName] SCD comes from the flop [$chained getName]"
    }
    scan-enable {
        set flop [spare_of sg13g2_sdfrbpq_1]
        rewire [$flop findITerm SCE] [[[design_scan_flop] findITerm SCE] getNet]
        set line "FAULT: spare chain: [$flop getName] SCE is on scan_en"
    }
    gated-clock {
        set flop [spare_of sg13g2_sdfrbpq_1]
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                set gate $inst
                break
            }
        }
        if {$gate eq ""} { error "no clock gate found" }
        rewire [$flop findITerm CLK] [[$gate findITerm GCLK] getNet]
        set line "FAULT: spare clock: [$flop getName] CLK comes from [$gate getName], not the ungated clk"
    }
    reset {
        set flop [spare_of sg13g2_sdfrbpq_1]
        set other ""
        foreach inst [$block getInsts] {
            if {[regexp {(^|\.)u_regs\.s_axi_rdata} [$inst getName]] && [[$inst findITerm RESET_B] getNet] ne "NULL"} {
                set other $inst
                break
            }
        }
        if {$other eq ""} { error "no read data register of u_regs found" }
        rewire [$flop findITerm RESET_B] [[$other findITerm RESET_B] getNet]
        set line "FAULT: spare reset: [$flop getName] RESET_B is not on the core reset"
    }
    output {
        set flop [spare_of sg13g2_sdfrbpq_1]
        set gate [spare_of sg13g2_inv_1 [cluster_of $flop]]
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$flop getName]_q]
            rewire [$flop findITerm Q] $net
        }
        rewire [$gate findITerm A] $net
        set line "FAULT: spare output: [$flop getName] Q drives [$gate getName] A"
    }
    default {
        error "no fault $fault"
    }
}

write_db $::env(FAULT_DB)
set file [open $::env(FAULT_LINE) w]
puts $file $line
close $file
puts "$fault: expect \"$line\""
