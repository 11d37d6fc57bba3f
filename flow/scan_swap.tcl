# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops become SDFH scan flops
# ----------------------------------------------------------------------------

set untimed_stage 1
source [file join [file dirname [info script]] read_design.tcl]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# A new SDFH instance takes each DFFHQN's name and nets. SE goes to scan_en.
# SI reads the flop's own QN until the chains are stitched by location after
# the first global placement, so that no net pulls cells together before then.
# Both cells store the same value at D, so the function stays as it was.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "${plain_flop_prefix}*" [$master getName]]} continue
    set twin [scan_twin [$master getName]]
    if {$twin eq "NULL"} {
        error "scan_swap: [$master getName] has no scan twin"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set plain_left 0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "DFF*" [$master getName]]} {
        incr plain_left
    }
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}
if {$plain_left} {
    error "scan_swap: $plain_left flops without a scan twin are left"
}
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 [$inst getMaster]]}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "scan_swap: %d flops swapped, utilisation %.2f%% of cells, taps and macros over the core" \
    $swapped [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_stage
