# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------------

set untimed_stage 1
source [file join [file dirname [info script]] read_design.tcl]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# A flop's clock is found by walking back from its CLK pin through clock
# gates and buffers to a port.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell [$iterm getInst]]
        }
    }
    return {}
}

proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind ne "cell"} break
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan_stitch: no clock port found for [$flop getName]"
}

set flops_by_clock [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match "${scan_twin_prefix}*" [[$inst getMaster] getName]]} continue
    dict lappend flops_by_clock [clock_port $inst] $inst
}
foreach clock [dict keys $flops_by_clock] {
    if {$clock ni {clk pclk}} {
        error "scan_stitch: [llength [dict get $flops_by_clock $clock]] scan flops on the unexpected clock $clock"
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# pclk flops take the top chain indices, counting down from scan_apb_chain,
# and clk flops the rest. Flops are ordered along a serpentine of horizontal
# bands and cut into chains of equal length, so each chain stays local.
proc serpentine {flops} {
    set keyed {}
    set band_height [expr {round($::scan_band_height * $::dbu)}]
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$flop getName] $flop]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    return [lmap entry $sorted { lindex $entry 3 }]
}

proc cut_into {flops count} {
    set chains {}
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $flops $first $last]
    }
    return $chains
}

set apb_flops  [dict get $flops_by_clock pclk]
set core_flops [dict get $flops_by_clock clk]
set apb_chain_count  [expr {max(1, int(ceil(double([llength $apb_flops]) / $scan_chain_limit)))}]
set core_chain_count [expr {$scan_chain_count - $apb_chain_count}]
if {[llength $core_flops] > $core_chain_count * $scan_chain_limit} {
    error "scan_stitch: [llength $core_flops] clk flops do not fit $core_chain_count chains of $scan_chain_limit"
}

set chains [dict create]
set index 0
foreach chain [cut_into [serpentine $core_flops] $core_chain_count] {
    dict set chains $index [list clk $chain]
    incr index
}
set index $scan_apb_chain
foreach chain [cut_into [serpentine $apb_flops] $apb_chain_count] {
    dict set chains $index [list pclk $chain]
    incr index -1
}
if {[dict size $chains] != $scan_chain_count} {
    error "scan_stitch: chain indices overlap, the pclk chains must take the top indices"
}

# A chain must not end on the first stage of a synchroniser, so such a flop
# trades places with the nearest flop before it that is none.
proc first_stage {flop} {
    return [string match $::synchroniser_first_stage [$flop getName]]
}
dict for {index entry} $chains {
    lassign $entry clock flops
    set last [expr {[llength $flops] - 1}]
    if {![first_stage [lindex $flops $last]]} continue
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {![first_stage [lindex $flops $other]]} break
    }
    if {$other < 0} {
        error "scan_stitch: chain $index holds only synchroniser first stages"
    }
    set moved [lindex $flops $last]
    lset flops $last [lindex $flops $other]
    lset flops $other $moved
    dict set chains $index [list $clock $flops]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[i] through SI and QN of its flops. The last QN
# drives scan_out[i] through the port buffer that synthesis put on the tied
# output, or through a new buffer where there is none.
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
set record_path   [file join [file dirname $::env(STAGE_OUTPUT)] scan_chains.txt]
set record        [open $record_path w]
puts $record "# Generated by flow/scan_stitch.tcl from [file tail $::env(STAGE_INPUT)]."
puts $record "# Every SDFH flop inverts from SI to QN in the kit's cell models, so a chain"
puts $record "# of odd length gives scan_out inverted from scan_in (parity 1)."
puts $record [format "%-6s %-5s %-7s %-7s %s" chain clock length parity "first flop / last flop"]

dict for {index entry} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $entry clock flops
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set output_net [port_net "scan_out\[$index\]"]
    lassign [driver_of $output_net] kind driver
    if {$kind eq "cell" && [string match BUF* [[$driver getMaster] getName]]} {
        set buffer_input [$driver findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$kind eq "cell"} {
            foreach iterm [$output_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
        }
        set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect $output_net
    }
    lassign [[lindex $flops end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    puts $record [format "%-6d %-5s %-7d %-7d %s / %s" $index $clock [llength $flops] \
        [expr {[llength $flops] % 2}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $record

# Ties that fed the scan outputs before stitching are left without loads.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

puts "scan_stitch: [dict size $chains] chains, $core_chain_count on clk and $apb_chain_count on pclk, record in $record_path"
write_stage
