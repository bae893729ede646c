if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]
set lists_dir $::env(VIEW_DIR)
set problems {}

# cluster mix by master
set cluster_mix {
    sg13g2_sdfrbpq_1 4
    sg13g2_inv_1 2
    sg13g2_nand2_1 3
    sg13g2_nor2_1 3
    sg13g2_a21oi_1 1
    sg13g2_xor2_1 1
    sg13g2_mux2_1 1
    sg13g2_buf_8 1
}
set flop_master sg13g2_sdfrbpq_1
set tie_master sg13g2_tielo

proc micron {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [micron [$box xMin]] [micron [$box yMin]] [$inst getOrient]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# spare cells by cluster
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(\d{3})_([a-z0-9]*[a-z])(\d+)$} $name -> cluster kind index]} {
        lappend problems "$name does not follow spare_<cluster>_<kind><index>"
        continue
    }
    dict lappend clusters $cluster $inst
}
if {![dict size $clusters]} {
    lappend problems "no spare cell in $top"
}

set rows {}
foreach cluster [lsort [dict keys $clusters]] {
    set found {}
    foreach inst [dict get $clusters $cluster] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict incr found $master
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
            continue
        }
        lassign [place_of $inst] x y orient

        # A tie cell lists the net it drives, every other cell the one tie
        # net on its inputs. Clock and reset of a flop are listed apart.
        set tie_nets {}
        set clock_net -
        set reset_net -
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$master eq $tie_master} {
                if {[$iterm isOutputSignal] && $net ne "NULL"} { dict set tie_nets [$net getName] 1 }
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {$net eq "NULL"} {
                lappend problems "$name/$pin is open"
                continue
            }
            if {$master eq $flop_master && $pin eq "CLK"} {
                set clock_net [$net getName]
            } elseif {$master eq $flop_master && $pin eq "RESET_B"} {
                set reset_net [$net getName]
            } else {
                set driver [driver_of $net]
                if {$driver eq "" || ![string match spare_${cluster}_tie* [[$driver getInst] getName]]} {
                    lappend problems "$name/$pin is on [$net getName], which no tie cell of cluster $cluster drives"
                }
                dict set tie_nets [$net getName] 1
            }
        }
        if {[dict size $tie_nets] != 1} {
            lappend problems "$name has [dict size $tie_nets] tie nets ([join [dict keys $tie_nets]]), not one"
        }
        lappend rows [join [list $name $cluster $master $x $y $orient [join [dict keys $tie_nets] " "] \
            $clock_net $reset_net] ,]
    }

    dict for {master count} $cluster_mix {
        set placed [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$placed != $count} {
            lappend problems "cluster $cluster has $placed $master, not $count"
        }
    }
    if {![dict exists $found $tie_master]} {
        lappend problems "cluster $cluster has no $tie_master"
    }
    foreach master [dict keys $found] {
        if {![dict exists $cluster_mix $master] && $master ne $tie_master} {
            lappend problems "cluster $cluster holds a $master"
        }
    }
}

set spares [open $lists_dir/${top}_spares.csv w]
puts $spares "instance,cluster,master,x_um,y_um,orientation,tie_net,clock_net,reset_net"
puts $spares [join [lsort -dictionary $rows] \n]
close $spares

# revision pairs, one line per bit of METAL_REV
set rows {}
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach side {low high} master {sg13g2_tielo sg13g2_tiehi} {
        set inst [$block findInst revision_${bit}_$side]
        if {$inst eq "NULL"} {
            lappend problems "revision_${bit}_$side is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "revision_${bit}_$side is a [[$inst getMaster] getName], not a $master"
        }
        if {![$inst isPlaced]} {
            lappend problems "revision_${bit}_$side is not placed"
            continue
        }
        dict set pair $side [place_of $inst]
    }
    set net [$block findNet revision_$bit]
    if {$net eq "NULL"} {
        lappend problems "net revision_$bit is missing"
        continue
    }
    set driver [driver_of $net]
    set holder ""
    if {$driver ne ""} { set holder [[$driver getInst] getName] }
    if {$holder ni [list revision_${bit}_low revision_${bit}_high]} {
        lappend problems "net revision_$bit is driven by '$holder', not by its pair"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {![llength $loads]} {
        lappend problems "net revision_$bit has no load"
    }
    if {[dict size $pair] != 2} continue
    lassign [dict get $pair low] low_x low_y low_orient
    lassign [dict get $pair high] high_x high_y high_orient
    lappend rows [join [list $bit revision_${bit}_low $low_x $low_y $low_orient \
        revision_${bit}_high $high_x $high_y $high_orient revision_$bit $holder [join $loads " "]] ,]
}

set revision [open $lists_dir/${top}_revision.csv w]
puts $revision "bit,low_cell,low_x_um,low_y_um,low_orientation,high_cell,high_x_um,high_y_um,high_orientation,net,driven_by,loads"
puts $revision [join $rows \n]
close $revision

if {[llength $problems]} {
    foreach problem $problems { puts "spare lists: $problem" }
    error "spare lists: [llength $problems] problems in $top"
}
set cells 0
dict for {cluster insts} $clusters { incr cells [llength $insts] }
puts "spare lists: $top has [dict size $clusters] clusters of $cells spare cells and 8 revision pairs"
