# Balance of the planned trees, on placement estimates at the slow corner,
# sourced by flow/post_cts.tcl with the SDC loaded and propagated clocks.
#
# The trees are balanced by how they are built (flow/clock_tree.tcl): equal
# depth in every region and each buffer at the middle of its loads. What
# wire lengths and loads leave is trimmed here, with no pad cells in the
# leaves:
# 1. each region whose mean flop arrival is early against the latest
#    region's gets a delay ahead of its root driver (the cfg root, the
#    ungated tap or a gate's driver): one to three cells a region;
# 2. the buffers of each level, from the top down, are sized within their
#    level's list: one size up where the flops below them come late against
#    a goal late in the spread of all flops, one down where they come early,
#    for a few rounds;
# 3. each SRAM's branch is sized for its lead on the region's earliest flop.
#
# Buffers within this window of their goal are left alone, in ns
set ::balance_window 0.04
# Regions within this much of the latest region's mean are left alone
set ::region_window 0.05
# Each region's goal against the core regions', in ns. cfg_clk's flops come
# this much earlier than core_clk's: the static settings that the register
# block holds (slope, gains, thresholds) feed the lanes' datapath in one
# core cycle and were the worst paths at global route on the first routed
# plan (-0.642 ns, u_regs/slope[6] to u_lane0/u_gain_scaler/scale_s7[2]),
# while the paths from core_clk into the register block had 0.53 ns or more.
set ::region_offset {cfg -0.15}
proc clock_region_offset {region} {
    if {[dict exists $::region_offset $region]} { return [dict get $::region_offset $region] }
    return 0.0
}

# Root delay cells and their delay at the slow corner ahead of a root driver, in ns
set ::root_delay_cells {
    sg13g2_dlygate4sd3_1 0.60
    sg13g2_dlygate4sd1_1 0.30
    sg13g2_buf_4 0.10
}

proc clock_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [expr {[[$paths next] arrival] * 1e9}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

proc clock_refresh {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Arrivals of the sinks below a tree buffer: {flop arrivals} {SRAM arrivals}
proc clock_sinks_below {inst} {
    set flops {}
    set srams {}
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
            lappend srams [clock_arrival "[$load getName]/[[$iterm getMTerm] getName]"]
        } elseif {[string match sg13g2_*dfrbp* [$master getName]]} {
            lappend flops [clock_arrival "[$load getName]/[[$iterm getMTerm] getName]"]
        } elseif {[$load findITerm X] ne "NULL"} {
            # A tree buffer below; a routed database's antenna diodes end here
            lassign [clock_sinks_below $load] below_flops below_srams
            lappend flops {*}$below_flops
            lappend srams {*}$below_srams
        }
    }
    return [list [lsearch -all -inline -not -exact $flops ""] [lsearch -all -inline -not -exact $srams ""]]
}

proc clock_mean {values} {
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean flop arrival of each region
proc clock_region_means {} {
    set means [dict create]
    set region_flops [dict create]
    dict for {leaf region} $::clock_tree_leaves {
        dict lappend region_flops $region {*}[lindex [clock_sinks_below $leaf] 0]
    }
    dict for {region flops} $region_flops {
        dict set means $region [clock_mean $flops]
    }
    return $means
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
clock_refresh

# 1. Root delays
set means [clock_region_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set root_delays 0
dict for {region mean} $means {
    set root [dict get $region_roots $region]
    set gap [expr {$latest + [clock_region_offset $region] - $mean}]
    set added 0.0
    if {$gap > $::region_window} {
        lassign [$root getLocation] x y
        set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
        foreach {cell cell_delay} $::root_delay_cells {
            while {$added + $cell_delay <= $gap + 0.03} {
                insert_buffer -buffer_cell $cell -load_pins [sta::find_pin "[$root getName]/A"] -location $location \
                    -buffer_name [$root getName]_delay -net_name [$root getName]_delay_net
                set added [expr {$added + $cell_delay}]
                incr root_delays
            }
        }
    }
    puts [format "Clock balance: region %s mean flop arrival %.3f ns, %.3f before the latest, root delay %.2f ns" \
        $region $mean $gap $added]
}
clock_refresh

# 2. Sizes of the flop branches, level by level from the top, against a goal
# that stays fixed: the arrival that this share of all flops reach after the
# root delays. A goal late in the spread sizes most buffers down, which the
# clock's power follows, and spends the insertion that the plan leaves.
set goal_share 0.80
set all_flops {}
dict for {leaf region} $::clock_tree_leaves {
    lappend all_flops {*}[lindex [clock_sinks_below $leaf] 0]
}
set all_flops [lsort -real $all_flops]
set goal [lindex $all_flops [expr {int($goal_share * ([llength $all_flops] - 1))}]]
puts [format "Clock balance: goal %.3f ns for flops (%.0f%% of %d flops reach it)" $goal [expr {100 * $goal_share}] [llength $all_flops]]
set resized_total 0
proc clock_resize {inst cells step} {
    set index [lsearch -exact $cells [[$inst getMaster] getName]]
    set next [expr {$index + $step}]
    if {$index < 0 || $next < 0 || $next >= [llength $cells]} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster [lindex $cells $next]]
    return 1
}
foreach {level rounds} {top 4 mid 3 leaf 4} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set resized 0
        dict for {inst node} $::clock_tree_nodes {
            lassign $node node_level region cell_list
            if {$node_level ne $level || [string match sram_* $cell_list]} continue
            set cells [dict get [dict get $::clock_plan [clock_region_kind $region]] $cell_list]
            set flops [lindex [clock_sinks_below $inst] 0]
            if {![llength $flops]} continue
            set offset [expr {[clock_mean $flops] - $goal - [clock_region_offset $region]}]
            if {$offset > $::balance_window} {
                incr resized [clock_resize $inst $cells 1]
            } elseif {$offset < -$::balance_window} {
                incr resized [clock_resize $inst $cells -1]
            }
        }
        puts [format "Clock balance: %s round %d resized %d" $level $round $resized]
        incr resized_total $resized
        clock_refresh
        if {!$resized} break
    }
}

# 3. SRAM branches, against the earliest flop of their region. A size a step
# at a time overshot: lane 0's and lane 1's SRAMs went from 0.04 ns after
# their earliest flop to 0.27 ns before it and back. So each level of the
# branches is searched instead, from the top down: every size of the
# level's list is tried on all its buffers at once, and each buffer keeps
# the size whose SRAMs come nearest to sram_lead before the earliest flop of
# their region. An SRAM still more than sram_lead_max ahead with the
# smallest sizes gets one sg13g2_buf_2 ahead of its leaf, whose size is then
# searched again.
set sram_lead 0.15
set sram_lead_max 0.25

proc clock_earliest_flops {} {
    set earliest [dict create]
    dict for {leaf region} $::clock_tree_leaves {
        foreach arrival [lindex [clock_sinks_below $leaf] 0] {
            if {![dict exists $earliest $region] || $arrival < [dict get $earliest $region]} {
                dict set earliest $region $arrival
            }
        }
    }
    return $earliest
}

# {SRAM leaf: its lead}
proc clock_sram_leads {} {
    set earliest [clock_earliest_flops]
    set leads [dict create]
    dict for {inst node} $::clock_tree_nodes {
        lassign $node level region cell_list
        if {$cell_list ne "sram_leaf_cells"} continue
        dict set leads $inst [expr {[dict get $earliest $region] - [clock_mean [lindex [clock_sinks_below $inst] 1]]}]
    }
    return $leads
}

# The SRAM leaves below a tree buffer
proc clock_sram_leaves_below {inst} {
    if {[lindex [dict get $::clock_tree_nodes $inst] 2] eq "sram_leaf_cells"} { return [list $inst] }
    set leaves {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[dict exists $::clock_tree_nodes $load]} { lappend leaves {*}[clock_sram_leaves_below $load] }
    }
    return $leaves
}

proc clock_search_sram_level {cell_list nodes} {
    set db [ord::get_db]
    set cells [dict get [dict get $::clock_plan [clock_region_kind [lindex [dict get $::clock_tree_nodes [lindex $nodes 0]] 1]]] $cell_list]
    set best [dict create]
    foreach cell $cells {
        foreach inst $nodes { $inst swapMaster [$db findMaster $cell] }
        clock_refresh
        set leads [clock_sram_leads]
        foreach inst $nodes {
            set error 0.0
            foreach leaf [clock_sram_leaves_below $inst] {
                set error [expr {max($error, abs([dict get $leads $leaf] - $::sram_lead))}]
            }
            if {![dict exists $best $inst] || $error < [lindex [dict get $best $inst] 1] - 1e-6} {
                dict set best $inst [list $cell $error]
            }
        }
    }
    dict for {inst choice} $best {
        $inst swapMaster [$db findMaster [lindex $choice 0]]
    }
    clock_refresh
}

foreach cell_list {sram_top_cells sram_mid_cells sram_leaf_cells} {
    set nodes {}
    dict for {inst node} $::clock_tree_nodes {
        if {[lindex $node 2] eq $cell_list} { lappend nodes $inst }
    }
    if {[llength $nodes]} { clock_search_sram_level $cell_list $nodes }
}
set sram_pads {}
dict for {leaf lead} [clock_sram_leads] {
    if {$lead <= $sram_lead_max} continue
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [sta::find_pin "[$leaf getName]/A"] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name [$leaf getName]_delay -net_name [$leaf getName]_delay_net
    lappend sram_pads $leaf
}
if {[llength $sram_pads]} {
    clock_refresh
    clock_search_sram_level sram_leaf_cells $sram_pads
}
dict for {leaf lead} [clock_sram_leads] {
    puts [format "Clock balance: SRAM leaf %s (%s) leads its region's earliest flop by %.3f ns" \
        [$leaf getName] [[$leaf getMaster] getName] $lead]
}
puts "Clock balance: [llength $sram_pads] SRAM branches given a buffer ahead of their leaf"

set means [clock_region_means]
dict for {region mean} $means {
    puts [format "Clock balance: region %s mean flop arrival %.3f ns after the balance" $region $mean]
}
set cells [dict create]
foreach inst [dict keys $::clock_tree_nodes] {
    dict incr cells [[$inst getMaster] getName]
}
puts "Clock balance: $resized_total resizes, $root_delays root delay cells; tree cells $cells"
