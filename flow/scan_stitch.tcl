# Scan chains stitched by placement, after global placement
# Chains 0 to 6 take the core_clk flops and chain 7 the cfg_clk flops. Each
# domain is ordered along a serpentine over horizontal strips and cut into
# chains of equal length, so that neighbouring flops follow each other.
set block [ord::get_db_block]
set strip_height [expr {60 * [$block getDbUnitsPerMicron]}]

# Clock port that a clock pin traces back to, through gates, muxes and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* -
            sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
            sg13g2_mux2_* { set iterm [$inst findITerm A0] }
            default { set iterm [$inst findITerm A] }
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    switch $root {
        core_clk { lappend core_flops [list $inst $x $y] }
        cfg_clk { lappend cfg_flops [list $inst $x $y] }
        default { error "scan flop [$inst getName] is clocked from '$root'" }
    }
}

# Serpentine order: strips from south to north, alternating direction
proc serpentine {flops strip_height} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set strip [expr {$y / $strip_height}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Splice one chain between its scan_in and scan_out ports
proc stitch {chain flops report} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
        puts $report "$chain [$inst getName]"
    }

    # scan_out was tied low in the RTL: drop the tie and take the last Q
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set core_order [serpentine $core_flops $strip_height]
set core_chains 7
set length [expr {int(ceil([llength $core_order] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    stitch $chain [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] $report
}
stitch 7 [serpentine $cfg_flops $strip_height] $report
close $report
puts "Scan stitch: [llength $core_flops] core_clk flops on chains 0-6 of up to $length, [llength $cfg_flops] cfg_clk flops on chain 7"

# Buffers at the scan ports that the stitch has joined, and at test_mode
source $::env(BGE_FLOW)/port_buffers.tcl

# Supplies of the cells that placement's repair and this script have added
global_connect
