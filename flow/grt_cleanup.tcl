# Buffer chains left by timing repair
# Setup repair at global route can bury a load that has slack to spare behind
# a series of single-load rebuffer cells, one more on each pass over a stuck
# endpoint. In route-6 a 4 um scan link from lane 0's gain scaler to an RLS
# queue flop got 40 in series and lost 7.5 ns, which left it at -0.64 ns.
# Such chains of four or more are removed from the global route stage's
# database, which is then routed afresh, and hold is repaired on what they
# fed. The global router cannot remove a net in its incremental mode, so the
# buffers go before the route.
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
if {!$removed} { exit }

# Routing layers and adjustments of the flow; the scan chains are threaded already
set ::bge_eco 1
source $::env(BGE_FLOW)/pre_grt.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_cleanup.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_cleanup_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
