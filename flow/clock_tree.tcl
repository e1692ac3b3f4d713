# Planned clock trees below the region roots, sourced by flow/cts_trunk.tcl
# once the trunk, the regional gates and their root drivers stand.
#
# Each region gets a tree below its root driver, built by recursive
# bisection of its flop sinks. Leaves hold at most leaf_size sinks within
# leaf_span um. A mid level groups at most eight leaves within mid_span um.
# Top levels of at most eight are then added until the root drives at most
# seven loads over at most net_wire um of estimated wire, and every net above
# the leaves is held to net_wire um too. A region thus has two or more levels
# above its leaves, as many as its spread needs, and every flop of a region
# is the same number of stages from its root. Each buffer stands at the
# middle of its loads' bounding box, and takes the smallest cell of its
# level's list that drives its estimated load (its loads' pin capacitance and
# a Steiner estimate of the net). The plan of each region, and its reasons,
# are in the clock plan document.
#
# A region's SRAM clock pins hang on a branch from the root: a leaf at each
# SRAM, a buffer above each leaf, one buffer at the middle of the region's
# SRAMs, and one sg13g2_buf_8 for each top level past the first, so that the
# SRAMs stay as deep as the flops.
#
# After the build, flow/clock_balance.tcl puts one to three delay cells ahead
# of each early region's root, to bring its mean flop arrival to the latest
# region's (cfg_clk's 0.15 ns earlier), sizes the buffers of each level
# towards a common goal, and sizes each SRAM branch so that the SRAM leads
# the flops that capture its DOUT.

# Cluster size and buffer lists by region kind.
# leaf_size: at most this many sinks a leaf; leaf_span: at most this half
# perimeter of a leaf's sinks in um, unless it has one sink; cells: from
# smallest to largest.
set ::clock_plan {
    lane {
        leaf_size 8
        leaf_span 120
        leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        mid_span 400
        net_wire 1300
        mid_cells {sg13g2_buf_8 sg13g2_buf_16}
        top_cells {sg13g2_buf_16}
        sram_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_mid_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_top_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    }
    rls {
        leaf_size 8
        leaf_span 120
        leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        mid_span 400
        net_wire 1300
        mid_cells {sg13g2_buf_8 sg13g2_buf_16}
        top_cells {sg13g2_buf_16}
        sram_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_mid_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_top_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    }
    ungated {
        leaf_size 8
        leaf_span 120
        leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        mid_span 400
        net_wire 1300
        mid_cells {sg13g2_buf_8 sg13g2_buf_16}
        top_cells {sg13g2_buf_16}
        sram_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_mid_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_top_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    }
    cfg {
        leaf_size 8
        leaf_span 120
        leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        mid_span 400
        net_wire 1300
        mid_cells {sg13g2_buf_8 sg13g2_buf_16}
        top_cells {sg13g2_buf_16}
        sram_leaf_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_mid_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        sram_top_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    }
}

# Load in fF that each buffer drives at most when it is chosen by load. At
# these loads each cell's output slew at the slow corner stays near 0.15 ns,
# except for sg13g2_buf_1, which is in no list: on the first full sign-off
# of this plan its leaves gave the clock pins up to 240 ps of slew at the
# typical corner (3,135 of 6,579 pins over 150 ps), against at most 105 ps
# behind sg13g2_buf_2.
set ::clock_cell_load {
    sg13g2_buf_1 20.0
    sg13g2_buf_2 40.0
    sg13g2_buf_4 80.0
    sg13g2_buf_8 160.0
    sg13g2_buf_16 320.0
}

# Wire capacitance of the estimate, fF per um (the flow's clock wire estimate
# with routing's share of coupling)
set ::clock_wire_cap 0.20

# Input capacitance in fF of each cell's A pin and of each sink pin, from the
# slow Liberty
proc clock_pin_cap {iterm} {
    set mterm [$iterm getMTerm]
    set inst [$iterm getInst]
    set lib_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$lib_cell eq "" || $lib_cell eq "NULL"} { return 3.0 }
    set port [$lib_cell find_liberty_port [$mterm getName]]
    if {$port eq "" || $port eq "NULL"} { return 3.0 }
    return [expr {[$port capacitance NULL max] * 1e15}]
}

proc clock_cell_cap {cell} {
    set lib_cell [sta::find_liberty_cell $cell]
    set port [$lib_cell find_liberty_port A]
    return [expr {[$port capacitance NULL max] * 1e15}]
}

# Steiner estimate of a net over points {x y}, in um: the half perimeter,
# scaled for the number of pins
proc clock_wire_estimate {points} {
    set count [llength $points]
    if {$count < 2} { return 0.0 }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 3} { return $hpwl }
    return [expr {$hpwl * (1.0 + 0.25 * log($count / 3.0))}]
}

proc clock_choose_cell {cells load} {
    foreach cell $cells {
        if {$load <= [dict get $::clock_cell_load $cell]} { return $cell }
    }
    return [lindex $cells end]
}

# Split points {item x y ...} into parts groups of near-equal counts, halving
# along the wider side each time
proc clock_split {points parts} {
    if {$parts <= 1 || [llength $points] < 2} { return [list $points] }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set low_parts [expr {$parts / 2}]
    set cut [expr {int(round([llength $sorted] * double($low_parts) / $parts))}]
    set cut [expr {max(1, min([llength $sorted] - 1, $cut))}]
    return [concat [clock_split [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
                   [clock_split [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Half perimeter of points {item x y ...}
proc clock_span {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Groups halved again until each spans at most span um or holds one point.
# Sinks far apart, such as the ungated flops scattered over the die, would
# otherwise make a leaf with a millimetre of wire: on the first plan such
# leaves took 0.45 to 0.56 ns against 0.22 ns for the median leaf.
proc clock_limit_span {groups span} {
    set result {}
    foreach group $groups {
        if {[llength $group] < 2 || [clock_span $group] <= $span} {
            lappend result $group
        } else {
            lappend result {*}[clock_limit_span [clock_split $group 2] $span]
        }
    }
    return $result
}

# Groups halved again until each one's estimated net, from the middle of its
# points, is at most wire um, or it holds one point
proc clock_limit_wire {groups wire} {
    set result {}
    foreach group $groups {
        set pins [concat [lmap point $group {lrange $point 1 2}] [list [clock_middle $group]]]
        if {[llength $group] < 2 || [clock_wire_estimate $pins] <= $wire} {
            lappend result $group
        } else {
            lappend result {*}[clock_limit_wire [clock_split $group 2] $wire]
        }
    }
    return $result
}

# Middle of the bounding box of points {item x y ...}
proc clock_middle {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
                 [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]
}

# Macro boxes in um, with a margin, so that no tree buffer is planned on one
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc clock_off_macros {x y} {
    set margin 6.0
    foreach box $::clock_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
        # The nearest edge outside the box
        set moves [list [list [expr {$x0 - $margin}] $y [expr {$x - $x0 + $margin}]] \
                        [list [expr {$x1 + $margin}] $y [expr {$x1 + $margin - $x}]] \
                        [list $x [expr {$y0 - $margin}] [expr {$y - $y0 + $margin}]] \
                        [list $x [expr {$y1 + $margin}] [expr {$y1 + $margin - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    return [list $x $y]
}

# A tree buffer named name of the cell chosen for its loads, at the middle of
# them; loads are points {iterm x y}. Returns the point {inst x y} of its input.
proc clock_node {name cells loads} {
    set block [ord::get_db_block]
    set pins [lmap load $loads {lrange $load 1 2}]
    lassign [clock_off_macros {*}[clock_middle $loads]] x y
    set cap [expr {$::clock_wire_cap * [clock_wire_estimate [concat $pins [list [list $x $y]]]]}]
    foreach load $loads { set cap [expr {$cap + [clock_pin_cap [lindex $load 0]]}] }
    set cell [clock_choose_cell $cells $cap]
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
        error "clock tree buffer $name already exists"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    place_near $inst $x $y
    lappend ::clock_tree_insts $inst
    dict incr ::clock_tree_cells $cell
    return [list [$inst findITerm A] $x $y]
}

set ::clock_tree_insts {}
set ::clock_tree_cells [dict create]
# Every tree buffer: {level region cell_list}, where the level is top, mid
# or leaf and the cell list names the plan's entry that it is sized from
set ::clock_tree_nodes [dict create]
# Leaves of each region, for the balance's means
set ::clock_tree_leaves [dict create]
set ::clock_tree_upper_nets {}

proc clock_region_kind {region} {
    if {[string is integer -strict $region]} { return lane }
    if {$region eq "rls"} { return rls }
    return $region
}

# Tree of one region below its root driver
proc clock_build_region {region root} {
    set block [ord::get_db_block]
    set plan [dict get $::clock_plan [clock_region_kind $region]]
    set root_net [[$root findITerm X] getNet]
    set prefix [string map {/ _} [$root getName]]

    set points {}
    set sram_pins [dict create]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_xy $iterm] x y
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend sram_pins [$inst getName] [list $iterm $x $y]
        } else {
            lappend points [list $iterm $x $y]
        }
    }

    # Leaves, then two levels of at most eight
    set leaf_size [dict get $plan leaf_size]
    set groups [clock_split $points [expr {int(ceil([llength $points] / double($leaf_size)))}]]
    set groups [clock_limit_span $groups [dict get $plan leaf_span]]
    set inputs {}
    set index 0
    foreach group $groups {
        set input [clock_node ${prefix}_leaf_$index [dict get $plan leaf_cells] $group]
        dict set ::clock_tree_leaves [[lindex $input 0] getInst] $region
        dict set ::clock_tree_nodes [[lindex $input 0] getInst] [list leaf $region leaf_cells]
        lappend inputs $input
        incr index
    }
    set leaves [llength $inputs]
    # Mid buffers, then top levels until the root can drive what is left:
    # at most seven loads and a net of at most net_wire um. Every net above
    # the leaves is held to net_wire um of estimated wire, so that one buffer
    # drives it with a short slew.
    # A region as wide as the die can leave groups whose middles lie further
    # apart than net_wire, and a level then splits them again without
    # reducing their count (lane 2 of the release run's first tree stage).
    # The bound then grows by a tenth until the level reduces the count or
    # the root's net fits.
    set net_wire [dict get $plan net_wire]
    set level_names {}
    set depth 0
    set relaxed 0
    lassign [pin_xy [$root findITerm X]] root_x root_y
    while {1} {
        set level [expr {$depth == 0 ? "mid" : "top"}]
        set name [expr {$depth <= 1 ? $level : "top$depth"}]
        if {$depth >= 1} {
            set root_points [concat [list [list $root_x $root_y]] [lmap input $inputs {lrange $input 1 2}]]
            if {[llength $inputs] <= 7 && [clock_wire_estimate $root_points] <= $net_wire} break
            set trial [clock_limit_wire [clock_split $inputs [expr {int(ceil([llength $inputs] / 8.0))}]] $net_wire]
            if {[llength $trial] >= [llength $inputs]} {
                if {[incr relaxed] > 8} { error "clock tree of $region: no level reduces [llength $inputs] loads within $net_wire um" }
                set net_wire [expr {1.1 * $net_wire}]
                puts [format "Clock tree: %s, nets above the leaves within %.0f um from level %d" $region $net_wire $depth]
                continue
            }
        }
        if {$depth > 8} { error "clock tree of $region: no root net within $net_wire um after eight levels" }
        set cells [dict get $plan ${level}_cells]
        set groups [clock_split $inputs [expr {int(ceil([llength $inputs] / 8.0))}]]
        if {$level eq "mid"} { set groups [clock_limit_span $groups [dict get $plan mid_span]] }
        set groups [clock_limit_wire $groups $net_wire]
        set inputs {}
        set index 0
        foreach group $groups {
            set input [clock_node ${prefix}_${name}_$index $cells $group]
            lappend ::clock_tree_upper_nets [[[lindex $input 0] getInst] findITerm X]
            dict set ::clock_tree_nodes [[lindex $input 0] getInst] [list $level $region ${level}_cells]
            lappend inputs $input
            incr index
        }
        lappend level_names $name [llength $inputs]
        incr depth
    }
    set count(mid) [lindex $level_names 1]
    set count(top) [lrange $level_names 2 end]

    # SRAM branches of the same depth: a leaf at each SRAM's clock pins, a
    # buffer above each leaf, and one at the middle of the region's SRAMs.
    # The balance sizes the SRAM leaves for their lead.
    set sram_inputs {}
    dict for {sram pins} $sram_pins {
        set index [llength $sram_inputs]
        set leaf [clock_node ${prefix}_sram_leaf_$index [dict get $plan sram_leaf_cells] $pins]
        dict set ::clock_tree_nodes [[lindex $leaf 0] getInst] [list leaf $region sram_leaf_cells]
        set mid [clock_node ${prefix}_sram_mid_$index [dict get $plan sram_mid_cells] [list $leaf]]
        dict set ::clock_tree_nodes [[lindex $mid 0] getInst] [list mid $region sram_mid_cells]
        lappend sram_inputs $mid
    }
    if {[llength $sram_inputs]} {
        set top [clock_node ${prefix}_sram_top [dict get $plan sram_top_cells] $sram_inputs]
        dict set ::clock_tree_nodes [[lindex $top 0] getInst] [list top $region sram_top_cells]
        # One stage for each top level past the first, so that the SRAMs
        # stay as deep as the flops
        for {set extra 2} {$extra < $depth} {incr extra} {
            set top [clock_node ${prefix}_sram_top${extra} {sg13g2_buf_8} [list $top]]
        }
        lappend inputs $top
    }

    # The root drives the top level and the SRAM branch
    foreach input $inputs {
        [lindex $input 0] connect $root_net
    }
    $root_net setSigType CLOCK
    lappend ::clock_tree_upper_nets [$root findITerm X]
    puts [format "Clock tree: %s (%s), %d flop sinks, %d leaves, %d mid, top levels {%s}, %d SRAMs, root fanout %d" \
        $region [$root getName] [llength $points] $leaves $count(mid) $count(top) [dict size $sram_pins] [llength $inputs]]
}

dict for {region root} $region_roots {
    clock_build_region $region $root
}
dict for {cell count} $::clock_tree_cells {
    puts "Clock tree: $count $cell"
}
