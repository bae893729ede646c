set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set pitch $::env(PIN_PITCH)

# the bits of a bus, most significant first, or a one-bit port itself
proc bus_bits {name {low 0} {high -1}} {
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} { return [list $name] }
    set prefix "$name\["
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {[string first $prefix $port] != 0} continue
        set index [string range $port [string length $prefix] end-1]
        if {$index >= $low && ($high < 0 || $index <= $high)} { lappend bits $index }
    }
    if {![llength $bits]} { error "no port bits of $name" }
    lmap index [lsort -integer -decreasing $bits] { string cat $prefix $index "\]" }
}

proc place_row {pins layer x y dx dy} {
    foreach pin $pins {
        place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# South edge, west half: the FFT's order, lane 0 before lane 1 and I before
# Q, most significant bit first, then index, flags and the handshake.
set lanes [expr {[llength [bus_bits bin_i]] / 12}]
set bins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend bins {*}[bus_bits bin_i [expr {12 * $lane}] [expr {12 * $lane + 11}]]
    lappend bins {*}[bus_bits bin_q [expr {12 * $lane}] [expr {12 * $lane + 11}]]
}
lappend bins {*}[bus_bits bin_index] bin_sym_start bin_header
lappend bins {*}[lreverse [bus_bits bin_pilot]] bin_valid bin_ready

# South edge, east half: LLR 0 at the west end, each LLR most significant
# bit first, then the flags and the handshake.
set words {}
for {set llr 0} {$llr < 24} {incr llr} {
    lappend words {*}[bus_bits llr_data [expr {5 * $llr}] [expr {5 * $llr + 4}]]
}
lappend words llr_last llr_valid llr_ready

# Both groups meet at the middle of the south edge, below the packer.
set middle [expr {round($die_width / 2 / 0.48) * 0.48}]
set gap [expr {4 * $pitch}]
place_row $bins Metal2 [expr {$middle - $gap - ([llength $bins] - 1) * $pitch}] 0 $pitch 0
place_row $words Metal2 [expr {$middle + $gap}] 0 $pitch 0

# West edge from the south: header select and AXI beside the registers,
# then resets, test controls, clocks and the scan chains.
set west {}
lappend west hdr_valid {*}[bus_bits hdr_table] {*}[bus_bits hdr_symbols]
lappend west s_axi_awvalid s_axi_awready {*}[bus_bits s_axi_awaddr]
lappend west s_axi_wvalid s_axi_wready {*}[bus_bits s_axi_wdata] {*}[bus_bits s_axi_wstrb]
lappend west s_axi_bvalid s_axi_bready {*}[bus_bits s_axi_bresp]
lappend west s_axi_arvalid s_axi_arready {*}[bus_bits s_axi_araddr]
lappend west s_axi_rvalid s_axi_rready {*}[bus_bits s_axi_rdata] {*}[bus_bits s_axi_rresp]
lappend west rst_n cfg_rst_n test_mode scan_en clk cfg_clk
foreach scan_in [lreverse [bus_bits scan_in]] scan_out [lreverse [bus_bits scan_out]] {
    lappend west $scan_in $scan_out
}
place_row $west Metal3 0 [expr {10 * $pitch}] 0 $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }
