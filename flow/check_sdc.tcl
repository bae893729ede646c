lassign $argv sdc_path pins_path netlist_path interface_path integration_path specification_path limits_path product
if {[llength $argv] ni {7 8}} {
    puts "usage: check_sdc.tcl SDC PINS NETLIST INTERFACE INTEGRATION SPECIFICATION LIMITS \[SECTION\]"
    puts "SDC FAIL: wrong arguments"
    exit 2
}

set findings 0
proc finding {text} {
    global findings
    puts "sdc: $text"
    incr findings
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Where a section of the document is given, a subsection of that title
# inside it is read first, and the document's first section of the title
# otherwise. Returns the lines, the body's first and last line, and whether
# the subsection was found.
proc section_body {path title {under ""}} {
    set lines [split [read_file $path] \n]
    set headings {}
    set styles {}
    for {set i 0} {$i < [llength $lines] - 1} {incr i} {
        set line [lindex $lines $i]
        set next [lindex $lines $i+1]
        if {$line ne "" && [regexp {^[-=~]+$} $next]} {
            set style [string index $next 0]
            if {$style ni $styles} { lappend styles $style }
            lappend headings [list $i $line [lsearch $styles $style]]
        }
    }
    set found -1
    set own 0
    if {$under ne ""} {
        set level -1
        foreach heading $headings {
            lassign $heading index text rank
            if {$level < 0} {
                if {$text eq $under} { set level $rank }
            } elseif {$rank <= $level} {
                break
            } elseif {$text eq $title} {
                set found $index
                set own 1
                break
            }
        }
    }
    if {$found < 0} {
        foreach heading $headings {
            if {[lindex $heading 1] eq $title} {
                set found [lindex $heading 0]
                break
            }
        }
    }
    if {$found < 0} { error "no section $title in $path" }
    set last [llength $lines]
    foreach heading $headings {
        if {[lindex $heading 0] > $found} {
            set last [lindex $heading 0]
            break
        }
    }
    return [list $lines [expr {$found + 2}] $last $own]
}

# The simple tables of a section of a reStructuredText document, each as its
# header and its rows, as lists of cells. A row whose first cell is empty
# continues the row above it.
proc section_tables {path title {under ""}} {
    lassign [section_body $path $title $under] lines start last
    set borders {}
    for {set i $start} {$i < $last} {incr i} {
        if {[regexp {^=+( +=+)*$} [lindex $lines $i]]} { lappend borders $i }
    }
    set tables {}
    foreach {top middle bottom} $borders {
        if {$bottom eq ""} break
        set spans {}
        foreach match [regexp -all -indices -inline {=+} [lindex $lines $top]] {
            lappend spans $match
        }
        set header {}
        set rows {}
        for {set i [expr {$top + 1}]} {$i < $bottom} {incr i} {
            if {$i == $middle} continue
            set line [lindex $lines $i]
            if {[string trim $line] eq ""} continue
            set cells {}
            foreach span $spans next [concat [lrange $spans 1 end] [list {}]] {
                set end [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]
                lappend cells [string trim [string range $line [lindex $span 0] $end]]
            }
            if {$i < $middle} {
                set header [expr {[llength $header] ? [lmap old $header new $cells { string trim "$old $new" }] : $cells}]
            } elseif {[lindex $cells 0] eq "" && [llength $rows]} {
                lset rows end [lmap old [lindex $rows end] new $cells { string trim "$old $new" }]
            } else {
                lappend rows $cells
            }
        }
        lappend tables [list $header $rows]
    }
    if {![llength $tables]} { error "no table in section $title of $path" }
    return $tables
}

# the rows of the first table of a section
proc section_table {path title {under ""}} {
    return [lindex [section_tables $path $title $under] 0 1]
}

# the text of a section, on one line
proc section_text {path title {under ""}} {
    lassign [section_body $path $title $under] lines start last
    set text ""
    foreach line [lrange $lines $start $last-1] {
        append text " " [string trim $line]
    }
    return [regsub -all { +} $text " "]
}

proc literals {cell} {
    regexp -all -inline {``([^`]+)``} $cell
}

if {$product ne ""} {
    set sources {}
    foreach {path title} [list $interface_path Ports $integration_path Scan $specification_path Modes $specification_path Clocks] {
        set owner [expr {[lindex [section_body $path $title $product] 3] ? $product : "block"}]
        lappend sources "[file tail $path] $title ($owner)"
    }
    puts "sdc sections: [join $sources {, }]"
}

# ports of the pin order, supplies aside
set ports {}
set pins [split [string trim [read_file $pins_path]] \n]
if {[lindex $pins 0] ne "pin,direction,edge,layer,x_um,y_um"} {
    finding "$pins_path does not start with the pin order's header"
}
foreach line [lrange $pins 1 end] {
    lassign [split $line ,] pin direction
    if {$direction in {input output}} { dict set ports $pin $direction }
}
if {![dict size $ports]} { finding "no signal pins in $pins_path" }

proc match_ports {pattern} {
    global ports
    set found {}
    set glob [string map {[ \\[ ] \\]} $pattern]
    foreach port [dict keys $ports] {
        regexp {^([^\[]+)} $port -> base
        if {[string match $glob $port] || [string match $glob $base]} { lappend found $port }
    }
    return $found
}

# budgets of the interface document
set clock_of_chain {}
foreach row [section_table $integration_path Scan $product] {
    lassign $row chain clock input output
    foreach port [concat [literals $input] [literals $output]] {
        dict set clock_of_chain [lindex $port end] [lindex [literals $clock] end]
    }
}

# A product's own Ports tables amend the block's. A row without a budget
# replaces the block's row of the same port and keeps its budget, a row with
# one is read after the block's rows, and a clock row gives the period.
set port_rows [section_table $interface_path Ports]
set product_periods {}
if {$product ne "" && [lindex [section_body $interface_path Ports $product] 3]} {
    foreach table [section_tables $interface_path Ports $product] {
        lassign $table header rows
        set port_column [lsearch -regexp $header {^Ports?$}]
        set clock_column [lsearch -exact $header Clock]
        set budget_column [lsearch -regexp $header {^(Budget|Period or budget)}]
        if {$port_column < 0 || $clock_column < 0} {
            finding "a Ports table of $product has no Port and Clock columns"
            continue
        }
        foreach row $rows {
            set port_cell [lindex $row $port_column]
            set clock_cell [lindex $row $clock_column]
            set name [lindex [literals $port_cell] end]
            regexp {^([^\[]+)} $name -> base
            if {$budget_column >= 0} {
                set budget [lindex $row $budget_column]
                if {$clock_cell eq "--" && [regexp {^([0-9.]+) ns(,|$)} $budget -> period]} {
                    dict set product_periods $name $period
                } else {
                    lappend port_rows [list $port_cell "" "" $clock_cell $budget ""]
                }
                continue
            }
            set replaced 0
            for {set i 0} {$i < [llength $port_rows]} {incr i} {
                set block_name [lindex [literals [lindex $port_rows $i 0]] end]
                regexp {^([^\[]+)} $block_name -> block_base
                if {$block_name ne "" && $block_base eq $base} {
                    lset port_rows $i 0 $port_cell
                    lset port_rows $i 3 $clock_cell
                    set replaced 1
                }
            }
            if {!$replaced} { finding "$name of $product has no row in the block's Ports table" }
        }
    }
}

set budgets {}
set static {}
foreach row $port_rows {
    lassign $row port_cell direction width clock_cell budget meaning
    set name [lindex [literals $port_cell] end]
    if {$name eq "" || ($clock_cell eq "--" && [regexp {^[0-9.]+ ns(,|$)} $budget])} continue
    set clock [lindex [literals $clock_cell] end]
    if {[regexp {^\S+\[(\d+):(\d+)\]$} $name -> high low]} {
        regexp {^([^\[]+)} $name -> base
        set members {}
        for {set bit $low} {$bit <= $high} {incr bit} { lappend members "$base\[$bit\]" }
    } else {
        set members [match_ports $name]
        if {![llength $members]} { finding "$name of the interface document matches no pin" }
    }
    if {[regexp { (input|output)s$} $port_cell -> only]} {
        set members [lmap member $members { expr {[dict get $ports $member] eq $only ? $member : [continue]} }]
    }
    foreach member $members {
        if {![dict exists $ports $member]} {
            finding "$member of the interface document is not a pin of the block"
            continue
        }
        if {$budget eq "static"} {
            lappend static $member
            continue
        }
        set member_clock $clock
        if {$clock_cell eq "per chain"} {
            if {![dict exists $clock_of_chain $member]} {
                finding "$member has no chain in the integration notes"
                continue
            }
            set member_clock [dict get $clock_of_chain $member]
        }
        if {[regexp {^(input|output) ([0-9.]+) ns} $budget -> kind value]} {
        } elseif {[regexp {^([0-9.]+) ns each way} $budget -> value]} {
            set kind [dict get $ports $member]
        } else {
            finding "cannot read the budget '$budget' of $name"
            continue
        }
        if {$kind ne [dict get $ports $member]} {
            finding "$member is an [dict get $ports $member], but its budget is an $kind delay"
        }
        dict set budgets $member [list $kind $member_clock $value]
    }
}

# clocks and case analysis of the functional mode, and the pin skew between
# the clocks
set periods {}
set cases {}
foreach row [section_table $specification_path Modes $product] {
    lassign $row mode name analysis clocks
    if {$mode ne "functional"} continue
    foreach {- clock period} [regexp -all -inline {``(\S+)`` ([0-9.]+) ns} $clocks] {
        dict set periods $clock $period
    }
    foreach {- port value} [regexp -all -inline {``(\S+) = ([01])``} $analysis] {
        dict set cases $port $value
    }
}
if {![dict size $periods]} { finding "no functional clocks in the specification's Modes table" }
dict for {clock period} $product_periods {
    if {![dict exists $periods $clock]} {
        finding "clock $clock of $product is not a functional clock of the specification"
    }
    dict set periods $clock $period
}
dict for {port direction} $ports {
    if {![dict exists $budgets $port] && $port ni $static && ![dict exists $periods $port]} {
        finding "$port has no budget in the interface document"
    }
}
if {![regexp {add ([0-9.]+) ns to the setup and hold uncertainty of every path between the clocks} \
        [section_text $specification_path Clocks $product] -> pin_skew]} {
    finding "the specification's Clocks section gives no uncertainty between the clocks"
    set pin_skew 0
}

# uncertainty, driver and load of the limits
set limits {}
set entry {}
foreach line [split [read_file $limits_path] \n] {
    if {[regexp {^\s*\[} $line]} {
        if {[dict size $entry]} { lappend limits $entry }
        set entry [dict create table [string trim $line]]
    } elseif {[regexp {^\s*(\w+)\s*=\s*(.*?)\s*$} $line -> key value] && [dict size $entry]} {
        dict set entry $key [string map {\" "" \[ "" \] "" , " "} $value]
    }
}
if {[dict size $entry]} { lappend limits $entry }
set uncertainty {}
set driver ""
set load ""
foreach entry $limits {
    set modes [expr {[dict exists $entry modes] ? [dict get $entry modes] : "func"}]
    if {"func" ni $modes} continue
    if {[dict get $entry table] eq {[[timing.clock]]} && [dict exists $entry uncertainty_ns]} {
        lappend uncertainty [list [dict get $entry name] {*}[dict get $entry uncertainty_ns]]
    }
    if {[dict get $entry table] eq {[[timing.port]]} && [dict get $entry name] eq "*"} {
        if {[dict exists $entry driver]} { set driver [dict get $entry driver] }
        if {[dict exists $entry load_ff]} { set load [dict get $entry load_ff] }
    }
}
proc clock_uncertainty {clock side} {
    global uncertainty
    foreach entry $uncertainty {
        lassign $entry pattern hold setup
        if {[string match $pattern $clock]} { return [expr {$side eq "setup" ? $setup : $hold}] }
    }
    return ""
}

# The SDC must stand alone: it may source nothing and name no file.
set text [read_file $sdc_path]
set number 0
foreach line [split $text \n] {
    incr number
    set code [string trim [lindex [split $line #] 0]]
    if {[regexp {^(source|read_sdc|include)\M} $code]} {
        finding "line $number reads another file: $code"
    }
    if {[regexp {(^|[\s\{\"\[])(/[A-Za-z]|~/|\.\./)} $code]} {
        finding "line $number names a path: $code"
    }
}

# The SDC is then run in a safe interpreter in which each command records
# what it sets. A command not listed is a finding.
set clocks {}
set clock_uncertainties {}
set delays {}
set case_values {}
set drivers {}
set loads {}
set references {}

proc objects {kind patterns} {
    set found {}
    foreach pattern [concat {*}$patterns] {
        if {$kind eq "port"} {
            set matched [match_ports $pattern]
        } else {
            set matched [list $pattern]
        }
        if {![llength $matched]} { finding "get_${kind}s $pattern matches nothing" }
        lappend found {*}$matched
    }
    return $found
}

proc options {arguments flags valued} {
    set result {}
    set rest {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in $flags} {
            dict set result $word 1
        } elseif {$word in $valued} {
            dict set result $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            finding "unknown option $word"
        } else {
            lappend rest $word
        }
    }
    return [list $result $rest]
}

proc sdc_create_clock {args} {
    global clocks
    lassign [options $args {-add} {-name -period -waveform}] option rest
    set name [dict get $option -name]
    dict set clocks $name [list [dict get $option -period] \
        [expr {[dict exists $option -waveform] ? [dict get $option -waveform] : ""}] [concat {*}$rest]]
}

proc sdc_set_clock_uncertainty {args} {
    global clock_uncertainties clocks
    lassign [options $args {-setup -hold} {-from -to -rise_from -rise_to -fall_from -fall_to}] option rest
    set value [lindex $rest 0]
    set sides [lmap side {-setup -hold} { expr {[dict exists $option $side] ? [string range $side 1 end] : [continue]} }]
    if {![llength $sides]} { set sides {setup hold} }
    set from [lmap key {-from -rise_from -fall_from} { expr {[dict exists $option $key] ? [dict get $option $key] : [continue]} }]
    set to [lmap key {-to -rise_to -fall_to} { expr {[dict exists $option $key] ? [dict get $option $key] : [continue]} }]
    if {[llength $from] || [llength $to]} {
        set pairs [list [list [lindex $from 0] [lindex $to 0]]]
    } else {
        set pairs [lmap clock [concat {*}[lrange $rest 1 end]] { list $clock $clock }]
    }
    foreach pair $pairs {
        foreach side $sides { dict set clock_uncertainties [list {*}$pair $side] $value }
    }
}

proc sdc_set_port_delay {kind args} {
    global delays references
    lassign [options $args {-max -min -add_delay -clock_fall -rise -fall} {-clock -reference_pin}] option rest
    set value [lindex $rest 0]
    set sides [lmap side {-max -min} { expr {[dict exists $option $side] ? [string range $side 1 end] : [continue]} }]
    if {![llength $sides]} { set sides {max min} }
    set reference [expr {[dict exists $option -reference_pin] ? [lindex [dict get $option -reference_pin] 0] : ""}]
    if {$reference ne ""} { dict set references $reference 1 }
    foreach port [concat {*}[lrange $rest 1 end]] {
        foreach side $sides {
            dict lappend delays [list $port $side] [list $kind $value [dict get $option -clock] $reference \
                [dict exists $option -clock_fall]]
        }
    }
}

set interpreter [interp create -safe]
foreach command [$interpreter eval {info commands}] {
    if {$command ni {set list foreach if expr concat lindex llength lappend string}} {
        $interpreter hide $command
    }
}
$interpreter alias unknown apply {{name args} { finding "[string range $name 0 40] is not a command the check reads" }}
$interpreter alias create_clock sdc_create_clock
$interpreter alias set_clock_uncertainty sdc_set_clock_uncertainty
$interpreter alias set_input_delay sdc_set_port_delay input
$interpreter alias set_output_delay sdc_set_port_delay output
$interpreter alias get_ports apply {{args} { objects port $args }}
$interpreter alias get_pins apply {{args} { objects pin $args }}
$interpreter alias get_clocks apply {{args} { objects clock $args }}
$interpreter alias all_clocks apply {{} { dict keys $::clocks }}
$interpreter alias all_inputs apply {{} { dict keys [dict filter $::ports value input] }}
$interpreter alias all_outputs apply {{} { dict keys [dict filter $::ports value output] }}
$interpreter alias set_case_analysis apply {{value objects} {
    foreach port $objects { dict set ::case_values $port $value }
}}
$interpreter alias set_driving_cell apply {{args} {
    lassign [options $args {} {-lib_cell -pin -library}] option rest
    foreach port [concat {*}$rest] { dict set ::drivers $port [dict get $option -lib_cell] }
}}
$interpreter alias set_load apply {{args} {
    lassign [options $args {-pin_load -wire_load -max -min} {}] option rest
    lassign $rest value objects
    foreach port $objects { dict set ::loads $port $value }
}}
$interpreter alias set_timing_derate apply {{args} {}}
$interpreter alias set_propagated_clock apply {{args} {}}
$interpreter alias current_design apply {{args} {}}
if {[catch { $interpreter eval $text } message]} {
    finding "the SDC stops: $message"
}
interp delete $interpreter

# clocks
dict for {clock period} $periods {
    if {![dict exists $clocks $clock]} {
        finding "no clock $clock"
        continue
    }
    lassign [dict get $clocks $clock] sdc_period waveform sources
    if {$sdc_period != $period} { finding "clock $clock has a period of $sdc_period ns, not $period" }
    if {$waveform ne "" && ([lindex $waveform 0] != 0 || [lindex $waveform 1] != $period / 2.0)} {
        finding "clock $clock has the waveform {$waveform}"
    }
    if {$sources ne [list $clock]} { finding "clock $clock is on {$sources}, not on its port" }
}
foreach clock [dict keys $clocks] {
    if {![dict exists $periods $clock]} { finding "clock $clock is not a functional clock of the specification" }
}

dict for {from -} $periods {
    dict for {to -} $periods {
        foreach side {setup hold} {
            set base [clock_uncertainty $to $side]
            if {$base eq ""} {
                finding "no $side uncertainty for $to in the limits"
                continue
            }
            set expected [expr {$from eq $to ? $base : $base + $pin_skew}]
            set key [list $from $to $side]
            if {![dict exists $clock_uncertainties $key]} {
                finding "no $side uncertainty from $from to $to"
            } elseif {abs([dict get $clock_uncertainties $key] - $expected) > 1e-6} {
                finding "$side uncertainty from $from to $to is [dict get $clock_uncertainties $key] ns, not $expected"
            }
        }
    }
}

dict for {port value} $cases {
    if {![dict exists $case_values $port] || [dict get $case_values $port] != $value} {
        finding "$port is not held at $value in the functional mode"
    }
}

# Every budget counts from a register of the block, and has a minimum delay
# of 0.
set netlist [read_file $netlist_path]
foreach reference [dict keys $references] {
    if {![regexp {^(.+)/([^/]+)$} $reference -> instance pin]} {
        finding "reference $reference is not a pin of an instance"
    } elseif {[string first "\\$instance " $netlist] < 0 && [string first " $instance (" $netlist] < 0} {
        finding "reference $reference names no instance of $netlist_path"
    }
}
unset netlist

set checked 0
dict for {port budget} $budgets {
    lassign $budget kind clock value
    foreach side {max min} expected [list $value 0.0] {
        set key [list $port $side]
        if {![dict exists $delays $key]} {
            finding "$port has no $side $kind delay"
            continue
        }
        set entries [dict get $delays $key]
        if {[llength $entries] != 1} {
            finding "$port has [llength $entries] $side delays"
            continue
        }
        lassign [lindex $entries 0] sdc_kind sdc_value sdc_clock reference falling
        if {$sdc_kind ne $kind} { finding "$port has an $sdc_kind delay, not an $kind delay" }
        if {$sdc_clock ne $clock} { finding "$port counts from $sdc_clock, not $clock" }
        if {$falling} { finding "$port counts from the falling edge" }
        if {abs($sdc_value - $expected) > 1e-6} { finding "$port has a $side $kind delay of $sdc_value ns, not $expected" }
        if {$reference eq ""} { finding "$port has a $side $kind delay with no reference register" }
        incr checked
    }
}
dict for {key entries} $delays {
    lassign $key port side
    if {![dict exists $budgets $port] && $port ni $static} { finding "$port has a delay but no budget" }
}

dict for {port direction} $ports {
    if {$direction eq "input" && $driver ne "" && (![dict exists $drivers $port] || [dict get $drivers $port] ne $driver)} {
        finding "$port is not driven by $driver"
    }
    if {$direction eq "output" && $load ne "" && (![dict exists $loads $port] || abs([dict get $loads $port] * 1000 - $load) > 1e-6)} {
        finding "$port does not carry the load of $load fF"
    }
}

if {$findings} {
    puts "SDC FAIL $sdc_path: $findings findings"
    exit 1
}
puts "SDC PASS $sdc_path: [dict size $clocks] clocks, $checked port delays on [dict size $budgets] ports as budgeted"
