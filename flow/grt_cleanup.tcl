# Buffer chains left by timing repair
# Setup repair at global route can bury a load that has slack to spare behind
# a series of single-load rebuffer cells, one more on each pass over a stuck
# endpoint. In route-6 a 4 um scan link from lane 0's gain scaler to an RLS
# queue flop got 40 in series and lost 7.5 ns, which left it at -0.64 ns.
# Such chains of four or more are removed from the global route stage's
# database, which is then routed afresh for the repairs below. The global
# router cannot remove a net in its incremental mode, so the buffers go
# before the route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc single_rebuffer_load {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return "" }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [[lindex $loads 0] getInst]
    return [expr {[string match rebuffer* [$load getName]] ? $load : ""}]
}

set fed {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set next [single_rebuffer_load $inst]
    if {$next ne ""} { dict set fed [$next getName] 1 }
}

set chains {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [dict exists $fed [$inst getName]]} continue
    set chain [list $inst]
    set next [single_rebuffer_load $inst]
    while {$next ne ""} {
        lappend chain $next
        set next [single_rebuffer_load $next]
    }
    if {[llength $chain] >= 4} { lappend chains $chain }
}

set removed 0
foreach chain $chains {
    set names [lmap inst $chain {$inst getName}]
    puts "Buffer chains: [llength $names] rebuffer cells in series from [lindex $names 0] removed"
    remove_buffers {*}[get_cells $names]
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} { error "buffer chains: $name was not removed" }
    }
    incr removed [llength $names]
}
puts "Buffer chains: [llength $chains] chains, $removed cells removed"

# Routing layers and adjustments of the flow; the scan chains are threaded already
set ::bge_eco 1
source $::env(BGE_FLOW)/pre_grt.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_cleanup.rpt
estimate_parasitics -global_routing

# Long nets
# Weak drivers on long nets read slower in the sign-off extraction than in
# the estimate. On route-6 a nand4_1 driving 530 um to the RLS gate's enable
# flop reached 2.83 ns of slew against 2.51, and two DOUT pins of lane 2's
# gain bank drove 70 fF against 64, both inside the flow's 20% repair margin
# in the estimate. Here the margin is 40%. A repeater every 400 um instead
# added 3,147 buffers and cost 0.4 ns of setup.
repair_design -slew_margin 40 -cap_margin 40
estimate_parasitics -global_routing

# Setup again on the fresh route, without the rebuffering that made the chains
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,clone,split" -verbose

# SRAM inputs
# Sign-off read the hold of lane 0's charge write data into B_DIN[1] 0.28 ns
# below the estimate at the slow corner (route-6: -0.177 ns), so every SRAM
# input whose estimated hold slack at any corner is under 0.2 ns, and whose
# setup slack is over 1 ns, gets a delay cell beside the cell that drives it.
# Beside the pins, 417 such cells crowded the bank edges and the global route
# overflowed (route-7's first global route stage).
set sram_delays 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [[$iterm getMTerm] getName]
        if {[string match *CLK $name] || [string match *BIST* $name]} continue
        set pin [get_pins "[$inst getName]/$name"]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "INF" || $setup eq "INF" || $hold >= 0.2 || $setup <= 1.0} continue
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name sram_hold -net_name sram_hold_net
        incr sram_delays
    }
}
puts "SRAM inputs: $sram_delays delay cells"
estimate_parasitics -global_routing
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# The incremental route overflowed after these repairs (route-7), so the
# design is routed afresh once more, with the rip-up iterations of a full route
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_cleanup_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
