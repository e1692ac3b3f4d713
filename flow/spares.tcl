# Spare-cell clusters and decap in the fill of the ECO database
# Clusters go where flow/spare_sites.py plans them. Each cluster is four rows
# of abutting cells, a tie cell in the middle of each row taking every input
# of its row, placed on the free sites nearest the cluster's centre whose
# Metal1 is clear of every routed net and which have no routed Metal2 over
# them (or, failing that, no Metal2 over the tied pins and a free Metal3 track
# across the row). Only the new tie nets are routed, with every other net held
# (flow/eco_hold.tcl). Fill that no spare takes becomes decap where its Metal1
# keeps clear of the routed nets, and plain fill elsewhere. The stage fails if
# any cell of the start moved, if any net of the start was rerouted, or if the
# tie nets leave a router or antenna violation.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_eco.odb
source $::env(BGE_FLOW)/fastroute.tcl
set ::bge_eco 1
source $::env(BGE_FLOW)/pre_grt.tcl
source $::env(BGE_FLOW)/eco_hold.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set work $::env(RESULTS_DIR)/spares
file mkdir $work
proc um {value} { return [expr {$value / double($::dbu)}] }

# Start state: every cell's master and place, every net's wiring and pins
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    return [list [$wire getId] [$wire length] [$wire count]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
array set start_cells {}
set fill_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
        continue
    }
    set start_cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set start_wiring {}
array set start_pins {}
foreach net [$block getNets] {
    set start_wiring([$net getName]) [wire_print $net]
    set start_pins([$net getName]) [net_pins $net]
}
puts "Spares: start has [array size start_cells] cells, $fill_count fill cells and [array size start_wiring] nets"

# Clock region of each flop, for the cluster regions
proc clock_region {inst} {
    set name [$inst getName]
    if {[string match u_regs/* $name] || [string match u_slot_tracker/* $name]} { return regs }
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return other }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "cfg_clk" ? "regs" : "ungated"}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return other }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_slgcp_* -
            sg13g2_lgcp_* {
                set gate [lindex [split [$cell getName] /] 0]
                return [string map {u_lane lane u_rls rls} $gate]
            }
            sg13g2_mux2_* { set iterm [$cell findITerm A0] }
            sg13g2_inv_* -
            sg13g2_dlygate* -
            sg13g2_buf_* { set iterm [$cell findITerm A] }
            default { return other }
        }
    }
    return other
}

# Rows, column and flops for the site plan
set plan_data $work/plan_data.json
set channel [open $plan_data w]
puts $channel "\{\"rows\": \["
set first 1
foreach row [$block getRows] {
    set box [$row getBBox]
    puts -nonewline $channel [format "%s\[%.3f, %.3f, %.3f, %.3f\]" [expr {$first ? "" : ",\n"}] \
        [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    set first 0
}
package require json
set channel_plan [open $::env(BGE_FLOORPLAN_JSON) r]
set floorplan [json::json2dict [read $channel_plan]]
close $channel_plan
puts $channel "\],\n\"die\": \[[join [dict get $floorplan die] ", "]\],"
puts $channel "\"column\": \[[join [dict get $floorplan column] ", "]\],\n\"flops\": \["
set first 1
set first_stage {}
set clock_drivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*dfrbp* $master]} {
        set box [$inst getBBox]
        puts -nonewline $channel [format "%s\[%.2f, %.2f, \"%s\"\]" [expr {$first ? "" : ",\n"}] \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [clock_region $inst]]
        set first 0
        if {[regexp {^u_lane\d/[a-z_]+_s0(\\?\[|\$)} [$inst getName]]} { lappend first_stage $inst }
    }
    # Trunk buffers, regional gates and clock muxes; the leaf trees' buffers aside
    if {[string match sg13g2_*lgcp_* $master] || [regexp {^(core|cfg)_} [$inst getName]]
            || [string match *_clock_mux/* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend clock_drivers $inst
                break
            }
        }
    }
}
puts $channel "\],"

# Free share of the row area in 20 um bins, so that clusters go where the
# rows have room
set bin_size 20000
set die [$block getDieArea]
set bins_x [expr {([$die xMax] + $bin_size - 1) / $bin_size}]
set bins_y [expr {([$die yMax] + $bin_size - 1) / $bin_size}]
array set row_area {}
array set used_area {}
proc spread_area {name x0 y0 x1 y1} {
    upvar #0 $name area
    for {set bx [expr {$x0 / $::bin_size}]} {$bx <= ($x1 - 1) / $::bin_size} {incr bx} {
        set ox0 [expr {max($x0, $bx * $::bin_size)}]
        set ox1 [expr {min($x1, ($bx + 1) * $::bin_size)}]
        for {set by [expr {$y0 / $::bin_size}]} {$by <= ($y1 - 1) / $::bin_size} {incr by} {
            set oy0 [expr {max($y0, $by * $::bin_size)}]
            set oy1 [expr {min($y1, ($by + 1) * $::bin_size)}]
            set area(${bx},$by) [expr {([info exists area(${bx},$by)] ? $area(${bx},$by) : 0.0) + double($ox1 - $ox0) * ($oy1 - $oy0)}]
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    spread_area row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
array set start_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    spread_area used_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend start_spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= [$box yMin] && [$row_box yMin] < [$box yMax]} {
            lappend start_spans([$row_box yMin]) [list [$box xMin] [$box xMax]]
        }
    }
}
# Gaps that take a spare flop, counted by bin
set flop_width [expr {[[$db findMaster sg13g2_sdfrbpq_1] getWidth] + 960}]
array set flop_gaps {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set spans [expr {[info exists start_spans($y)] ? [lsort -integer -index 0 $start_spans($y)] : {}}]
    lappend spans [list [$box xMax] [$box xMax]]
    foreach span $spans {
        lassign $span sx0 sx1
        if {$sx1 <= $x} continue
        set end [expr {min($sx0, [$box xMax])}]
        if {$end - $x >= $flop_width} {
            set key [expr {(($x + $end) / 2) / $bin_size}],[expr {$y / $bin_size}]
            incr flop_gaps($key) [expr {($end - $x) / $flop_width}]
        }
        set x [expr {max($x, $sx1)}]
        if {$x >= [$box xMax]} break
    }
}
set free_rows {}
set gap_rows {}
for {set by 0} {$by < $bins_y} {incr by} {
    set line {}
    set gap_line {}
    for {set bx 0} {$bx < $bins_x} {incr bx} {
        lappend gap_line [expr {[info exists flop_gaps($bx,$by)] ? $flop_gaps($bx,$by) : 0}]
        if {![info exists row_area($bx,$by)] || $row_area($bx,$by) <= 0} {
            lappend line 0.000
            continue
        }
        set used [expr {[info exists used_area($bx,$by)] ? $used_area($bx,$by) : 0.0}]
        lappend line [format %.3f [expr {max(0.0, 1.0 - $used / $row_area($bx,$by))}]]
    }
    lappend free_rows "\[[join $line ", "]\]"
    lappend gap_rows "\[[join $gap_line ", "]\]"
}
puts $channel "\"free\": {\"bin\": [expr {$bin_size / $dbu}], \"rows\": \[[join $free_rows ",\n"]\],"
puts $channel "\"flop_gaps\": \[[join $gap_rows ",\n"]\]}\}"
close $channel
set plan_sites $work/plan_sites.json
puts [exec python3 $::env(BGE_FLOW)/spare_sites.py plan --data $plan_data --grid $work/plan_grid.json --out $plan_sites]
set channel [open $plan_sites r]
set sites [json::json2dict [read $channel]]
close $channel
set channel [open $work/plan_grid.json r]
set grid [json::json2dict [read $channel]]
close $channel
proc grid_region {x y} {
    set bin [dict get $::grid bin]
    set column [expr {min([dict get $::grid nx] - 1, max(0, int($x / $bin)))}]
    set row [expr {min([dict get $::grid ny] - 1, max(0, int($y / $bin)))}]
    return [lindex [dict get $::grid labels] $row $column]
}

# Free sites and routed shapes near them
remove_fillers
global_route -start_incremental
bge_hold::read_patches $::env(BGE_FROM_DEF)
bge_hold::index_rows $block
bge_hold::index_metal2 $block

namespace eval spare_shapes {
    variable bins
    array set bins {}
    variable bin 10000
}
proc spare_shapes::add {layer x0 y0 x1 y1 name} {
    variable bins
    variable bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            lappend bins($layer,$bx,$by) [list $x0 $y0 $x1 $y1 $name]
        }
    }
}
# Metal1 to Metal3 of every routed net: wires, via landings and patches
proc spare_shapes::index {block} {
    variable bins
    array unset bins
    set tech [[ord::get_db] getTech]
    set layers {}
    foreach name {Metal1 Metal2 Metal3} { dict set layers [$tech findLayer $name] $name }
    array set via_boxes {}
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set via_name [$via getName]
                    if {![info exists via_boxes($via_name)]} {
                        set via_boxes($via_name) {}
                        foreach via_box [$via getBoxes] {
                            if {![dict exists $layers [$via_box getTechLayer]]} continue
                            lappend via_boxes($via_name) [list [dict get $layers [$via_box getTechLayer]] \
                                                              [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                        }
                    }
                    lassign [$shape getViaXY] x y
                    foreach via_box $via_boxes($via_name) {
                        lassign $via_box layer x0 y0 x1 y1
                        add $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $name
                        incr count
                    }
                } elseif {[dict exists $layers [$shape getTechLayer]]} {
                    set box [$shape getBox]
                    add [dict get $layers [$shape getTechLayer]] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
                    incr count
                }
            }
        }
        if {[info exists ::bge_hold::patches($name)]} {
            foreach patch $::bge_hold::patches($name) {
                lassign $patch layer x0 y0 x1 y1
                if {$layer ni {Metal1 Metal2 Metal3}} continue
                add $layer $x0 $y0 $x1 $y1 $name
                incr count
            }
        }
    }
    puts "Spares: $count Metal1 to Metal3 shapes of routed nets indexed"
}
# True if no routed shape on the layer meets the box
proc spare_shapes::clear {layer x0 y0 x1 y1} {
    variable bins
    variable bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![info exists bins($layer,$bx,$by)]} continue
            foreach shape $bins($layer,$bx,$by) {
                lassign $shape sx0 sy0 sx1 sy1
                if {$sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
                return 0
            }
        }
    }
    return 1
}
# Metal1 keeps 0.2 um from the cell's sides between its rails (Metal1.b asks
# for 0.18 um)
proc spare_shapes::metal1_clear {x0 y0 x1 y1} {
    return [clear Metal1 [expr {$x0 - 200}] [expr {$y0 + 220}] [expr {$x1 + 200}] [expr {$y1 - 220}]]
}
# No Metal2 or Metal3 of another net over the cell and 0.3 um beside it, so
# that its pins can be reached and left in any direction
proc spare_shapes::open_above {layer x0 y0 x1 y1} {
    return [clear $layer [expr {$x0 - 300}] [expr {$y0 - 300}] [expr {$x1 + 300}] [expr {$y1 + 300}]]
}
spare_shapes::index $block

# Row segments by their y
array set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [array names segments]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set metal2_tracks [[$block findTrackGrid [[$db getTech] findLayer Metal2]] getGridX]

# Places for a cell near a point, nearest first, within a span of rows and
# a distance aside
proc spare_candidates {width cx cy span_rows span_x} {
    set found {}
    foreach ry $::row_ys {
        if {abs($ry - $cy) > $span_rows * $::row_height} continue
        foreach segment $::segments($ry) {
            lassign $segment rx0 rx1 site orient
            set x_low [expr {max($rx0, $cx - $span_x)}]
            set x_high [expr {min($rx1 - $width, $cx + $span_x)}]
            if {$x_high < $x_low} continue
            set x [expr {$rx0 + (($x_low - $rx0 + $site - 1) / $site) * $site}]
            for {} {$x <= $x_high} {incr x $site} {
                lappend found [list [expr {abs($x + $width / 2 - $cx) + abs($ry - $cy)}] $x $ry $orient]
            }
        }
    }
    return [lsort -integer -index 0 $found]
}

# Places taken on earlier passes whose tie nets the router could not finish
if {[info exists ::env(BGE_SPARES_AVOID)] && [file exists $::env(BGE_SPARES_AVOID)]} {
    set channel [open $::env(BGE_SPARES_AVOID) r]
    set avoided 0
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 4} continue
        lassign $line x0 y0 x1 y1
        bge_hold::occupy $x0 $y0 $x1 $y1 ""
        incr avoided
    }
    close $channel
    puts "Spares: $avoided places avoided after earlier passes"
}

# A Metal3 track free of routed Metal3 across the box, so that the tie net
# can run over the cells on Metal3 (0.2 um wide, 0.21 um spacing)
proc spare_shapes::metal3_channel {x0 y0 x1 y1} {
    variable bins
    variable bin
    set blocked {}
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![info exists bins(Metal3,$bx,$by)]} continue
            foreach shape $bins(Metal3,$bx,$by) {
                lassign $shape sx0 sy0 sx1 sy1
                if {$sx1 < $x0 - 300 || $sx0 > $x1 + 300 || $sy1 < $y0 || $sy0 > $y1} continue
                lappend blocked [list [expr {$sy0 - 310}] [expr {$sy1 + 310}]]
            }
        }
    }
    set y [expr {$y0 + 400}]
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval b0 b1
        if {$b0 > $y} break
        if {$b1 >= $y} { set y [expr {$b1 + 1}] }
    }
    return [expr {$y <= $y1 - 400}]
}

# No routed Metal2 over any tied pin of the cells, across the row's height
proc spare_shapes::pins_open {insts y0 y1} {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set box [$iterm getBBox]
            if {![clear Metal2 [expr {[$box xMin] - 300}] [expr {$y0 - 300}] [expr {[$box xMax] + 300}] [expr {$y1 + 300}]]} { return 0 }
        }
    }
    return 1
}

# Puts a row of cells side by side on the nearest free place with clear
# Metal1 where the tie net can be routed over its own cells: no routed Metal2
# over the cells or 0.3 um beside them (open_metal2, and open_metal3 with no
# Metal3 either), or else no Metal2 over any tied pin and a free Metal3 track
# across the row (channel). The search widens from 120 to 240 and 480 um
# around the cluster's centre. A place whose tied pins could only just be
# reached past the held Metal2 is the last resort: on route-9's ECO database
# a placement that took such places for 98 cells left 10 tie nets that the
# router could not finish, and the one traced (spare_c11_tie_0) had a held
# Metal2 wire over its flop's pin.
proc spare_place {insts cx cy} {
    set widths [lmap inst $insts {[$inst getMaster] getWidth}]
    set width [tcl::mathop::+ {*}$widths]
    set height [[[lindex $insts 0] getMaster] getHeight]
    set ranges [dict create near [concat [spare_candidates $width $cx $cy 8 40000] [spare_candidates $width $cx $cy 24 120000]]]
    foreach {tier range} {open_metal3 near open_metal2 near channel near open_metal3 far open_metal2 far channel far
                          open_metal2 wide channel wide reachable wide} {
        if {![dict exists $ranges $range]} {
            set span [expr {$range eq "far" ? 240000 : 480000}]
            dict set ranges $range [spare_candidates $width $cx $cy [expr {$span / $::row_height}] $span]
        }
        foreach candidate [dict get $ranges $range] {
            lassign $candidate distance x y orient
            set x1 [expr {$x + $width}]
            set y1 [expr {$y + $height}]
            if {![bge_hold::is_free $x $y $x1 $y1 ""]} continue
            if {![spare_shapes::metal1_clear $x $y $x1 $y1]} continue
            if {$tier in {open_metal3 open_metal2} && ![spare_shapes::open_above Metal2 $x $y $x1 $y1]} continue
            if {$tier eq "open_metal3" && ![spare_shapes::open_above Metal3 $x $y $x1 $y1]} continue
            if {$tier eq "channel" && ![spare_shapes::metal3_channel $x $y $x1 $y1]} continue
            set left $x
            foreach inst $insts cell_width $widths {
                $inst setOrient $orient
                $inst setLocation $left $y
                $inst setPlacementStatus PLACED
                incr left $cell_width
            }
            if {$tier eq "channel" && ![spare_shapes::pins_open $insts $y $y1]} continue
            if {$tier eq "reachable" && ![tcl::mathop::* {*}[lmap inst $insts {bge_hold::cell_reachable $inst $::metal2_tracks}]]} continue
            bge_hold::occupy $x $y $x1 $y1 [[lindex $insts 0] getName]
            incr ::spare_tiers($tier,$range) [llength $insts]
            puts [format "Spares: %s at (%.2f, %.2f), %s %s" [[lindex $insts 0] getName] [um $x] [um $y] $tier $range]
            return 1
        }
    }
    puts "Spares: no place for [lmap inst $insts {$inst getName}] near ([um $cx], [um $cy]) within 480 um"
    return 0
}
array set ::spare_tiers {}

proc write_clusters {path clusters} {
    set channel [open $path w]
    puts $channel "\["
    set first 1
    foreach cluster $clusters {
        puts -nonewline $channel [format "%s\{\"name\": \"%s\", \"region\": \"%s\", \"box\": \[%s\]\}" [expr {$first ? "" : ",\n"}] \
            [dict get $cluster name] [dict get $cluster region] [join [dict get $cluster box] ", "]]
        set first 0
    }
    puts $channel "\n\]"
    close $channel
}

# Cluster mix: a late fix in this design is most often a changed condition,
# a missed enable or a wrong select on a datapath bit, a weak or long net, or
# a missing pipeline or status bit. Each cluster has gates for the first
# three and two scan flops with reset, the kind that every region uses. The
# cells sit in rows of abutting cells with a tie cell in the middle that
# takes every input of its row, eight at most, so that each tie net is a few
# short jogs over its own cells.
set blocks {
    {sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_a21oi_1}
    {sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_o21ai_1}
    {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_tielo sg13g2_nand2_1 sg13g2_inv_1}
    {sg13g2_nor2_1 sg13g2_tielo sg13g2_buf_4}
}
set tie_fanout 8
set spare_rows {}
set clusters {}
set cluster_index 0
set tie_nets {}
# Clusters at the planned sites, then more wherever the placed clusters
# leave a row point over 195 um from every cluster (a cluster's rows can land
# up to 240 um from its centre), up to ten
set site_index 0
set added_sites 0
while {1} {
    if {$site_index >= [llength $sites]} {
        write_clusters $work/clusters.json $clusters
        if {![catch {exec python3 $::env(BGE_FLOW)/spare_sites.py check --data $plan_data \
                         --clusters $work/clusters.json --limit 195} coverage]} break
        if {![regexp {cluster ([0-9.]+) um at \(([0-9.]+), ([0-9.]+)\)} $coverage -> distance px py]} {
            error "Spares: coverage check failed: $coverage"
        }
        if {$added_sites >= 10} { error "Spares: ten clusters added and still $coverage" }
        puts "Spares: row point ($px, $py) is $distance um from every cluster; a cluster is added there"
        lappend sites [dict create x $px y $py region [grid_region $px $py]]
        incr added_sites
    }
    set site [lindex $sites $site_index]
    incr site_index
    set name [format spare_c%02d $cluster_index]
    set cx [expr {round([dict get $site x] * $dbu)}]
    set cy [expr {round([dict get $site y] * $dbu)}]
    set region [dict get $site region]
    set members {}
    array unset kind_count
    array set kind_count {}
    set tie_index 0
    foreach row_cells $blocks {
        set net [odb::dbNet_create $block ${name}_tie_$tie_index]
        set insts {}
        set inputs 0
        foreach cell_name $row_cells {
            set master [$db findMaster $cell_name]
            set kind [string map {sg13g2_ ""} $cell_name]
            set index [expr {[info exists kind_count($kind)] ? $kind_count($kind) : 0}]
            set kind_count($kind) [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            lappend insts $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$cell_name eq "sg13g2_tielo" || [$mterm getIoType] eq "INPUT"} {
                    [$inst findITerm [$mterm getName]] connect $net
                    if {$cell_name ne "sg13g2_tielo"} { incr inputs }
                }
            }
        }
        if {$inputs > $tie_fanout} { error "Spares: $inputs inputs on one tie cell in $row_cells" }
        lappend tie_nets $net
        if {![spare_place $insts $cx $cy]} { error "Spares: no place for the row $row_cells of $name" }
        set members [concat $members $insts]
        incr tie_index
    }

    set x0 {}
    set y0 {}
    set x1 {}
    set y1 {}
    foreach inst $members {
        set box [$inst getBBox]
        lappend x0 [$box xMin]
        lappend y0 [$box yMin]
        lappend x1 [$box xMax]
        lappend y1 [$box yMax]
        lappend spare_rows [list [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] $region $name]
    }
    lappend clusters [dict create name $name region $region cells [llength $members] \
                          box [list [um [tcl::mathfunc::min {*}$x0]] [um [tcl::mathfunc::min {*}$y0]] \
                                   [um [tcl::mathfunc::max {*}$x1]] [um [tcl::mathfunc::max {*}$y1]]]]
    incr cluster_index
}
global_connect

# Coverage of the rows by the placed clusters
write_clusters $work/clusters.json $clusters
set coverage [exec python3 $::env(BGE_FLOW)/spare_sites.py check --data $plan_data --clusters $work/clusters.json]
puts $coverage

# Tie nets routed, every other net held
global_route -end_incremental
set free {}
foreach net $tie_nets { dict set free [$net getName] $net }
bge_hold::hold_nets $block $free
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
# Eight iterations: a tie net that the router has not finished by then is
# boxed in by held nets, and the next pass moves its cells (on the ECO
# database of route-9, 29 violations were left from the fifth iteration to the
# eleventh, at three minutes an iteration)
set end_iteration 8
if {[info exists ::env(BGE_SPARES_DRT_END_ITER)]} { set end_iteration $::env(BGE_SPARES_DRT_END_ITER) }
detailed_route -output_drc $::env(REPORTS_DIR)/6_spares_drc.rpt -verbose 1 -droute_end_iter $end_iteration
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/spares_antennas.log]
bge_hold::release_nets $block

# The start's cells and nets as they were
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cells($name)]} continue
    if {$start_cells($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} { lappend moved_cells $name }
}
set missing_cells [lmap name [array names start_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists start_wiring($name)]} continue
    if {[wire_print $net] ne $start_wiring($name)} { lappend rerouted $name; continue }
    # New cells join the supply nets
    if {[$net getSigType] ni {POWER GROUND} && [net_pins $net] ne $start_pins($name)} { lappend rerouted $name }
}
set unrouted [lmap net $tie_nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
# Router violations; the places of the clusters' cells on the tie nets in
# them are written out, for the next pass to avoid
set drc_violations 0
set stuck_nets {}
set channel [open $::env(REPORTS_DIR)/6_spares_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr drc_violations }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(spare_c\d+_tie_\d+)$} $source -> name]} { lappend stuck_nets $name }
    }
}
close $channel
set stuck_nets [lsort -unique $stuck_nets]
set avoid [open $::env(RESULTS_DIR)/spares_avoid_new.txt w]
foreach name $stuck_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        puts $avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $avoid

# Decap in the free sites, where its Metal1 keeps clear of the routed nets:
# first beside the trunk and gate drivers, the SRAM edges and the lanes'
# first stages, then everywhere else
spare_shapes::index $block
bge_hold::index_rows $block
proc near_boxes {insts margin} {
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set priority_zones [list clock [near_boxes $clock_drivers 15000] sram [near_boxes $macros 15000] \
                        first_stage [near_boxes $first_stage 15000]]
proc zone_of {x0 y0 x1 y1} {
    foreach {zone boxes} $::priority_zones {
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { return $zone }
        }
    }
    return other
}

# Free gaps of each row segment, between the placed cells
set row_cells {}
array set in_row {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend in_row($y) [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach ry $row_ys {
        if {$ry + $row_height > [$box yMin] && $ry < [$box yMax]} { lappend in_row($ry) [list [$box xMin] [$box xMax]] }
    }
}
set gaps {}
foreach ry $row_ys {
    set spans [expr {[info exists in_row($ry)] ? [lsort -integer -index 0 $in_row($ry)] : {}}]
    foreach segment $segments($ry) {
        lassign $segment rx0 rx1 site orient
        set x $rx0
        foreach span $spans {
            lassign $span sx0 sx1
            if {$sx1 <= $rx0 || $sx0 >= $rx1} continue
            if {$sx0 > $x} { lappend gaps [list $x $sx0 $ry $orient [zone_of $x $ry $sx0 [expr {$ry + $row_height}]]] }
            set x [expr {max($x, $rx0 + (($sx1 - $rx0 + $site - 1) / $site) * $site)}]
        }
        if {$x < $rx1} { lappend gaps [list $x $rx1 $ry $orient [zone_of $x $ry $rx1 [expr {$ry + $row_height}]]] }
    }
}
set ordered {}
foreach zone {clock sram first_stage other} {
    foreach gap $gaps { if {[lindex $gap 4] eq $zone} { lappend ordered $gap } }
}
set decap_masters [list [$db findMaster sg13g2_decap_8] [$db findMaster sg13g2_decap_4]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set decap_index 0
array set decap_count {}
array set decap_area {}
foreach gap $ordered {
    lassign $gap gx0 gx1 gy orient zone
    set x $gx0
    while {$x < $gx1} {
        set placed 0
        foreach master $decap_masters {
            set width [$master getWidth]
            if {$x + $width > $gx1} continue
            if {![spare_shapes::metal1_clear $x $gy [expr {$x + $width}] [expr {$gy + $row_height}]]} continue
            set inst [odb::dbInst_create $block $master decap_$decap_index]
            $inst setOrient $orient
            $inst setLocation $x $gy
            $inst setPlacementStatus PLACED
            incr decap_index
            set region [grid_region [um [expr {$x + $width / 2}]] [um [expr {$gy + $row_height / 2}]]]
            set area [expr {[um $width] * [um $row_height]}]
            foreach key [list "region $region" "zone $zone" "cell [$master getName]"] {
                incr decap_count($key)
                set decap_area($key) [expr {([info exists decap_area($key)] ? $decap_area($key) : 0) + $area}]
            }
            incr x $width
            set placed 1
            break
        }
        if {!$placed} { incr x $site_width }
    }
}

# Plain fill in what is left
set statuses {}
foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach {inst status} $statuses { $inst setPlacementStatus $status }
filler_placement $::env(FILL_CELLS)
global_connect
set placement_ok [expr {![catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/spares_placement.rpt} message]}]
if {!$placement_ok} { puts "Spares: $message" }

# Report and spare list
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "Spare cells in the fill of the ECO database"
puts $report $coverage
array set region_clusters {}
array set region_cells {}
foreach cluster $clusters {
    incr region_clusters([dict get $cluster region])
    incr region_cells([dict get $cluster region]) [dict get $cluster cells]
}
puts $report [format "\n%-10s %8s %6s" region clusters cells]
set total 0
foreach region {lane0 lane1 lane2 lane3 rls regs column ungated} {
    set count [expr {[info exists region_clusters($region)] ? $region_clusters($region) : 0}]
    set cells [expr {[info exists region_cells($region)] ? $region_cells($region) : 0}]
    puts $report [format "%-10s %8d %6d" $region $count $cells]
    incr total $cells
}
puts $report [format "%-10s %8d %6d" total [llength $clusters] $total]
puts $report "\nSpare cells by kind"
array set kinds {}
foreach row $spare_rows { incr kinds([lindex $row 1]) }
foreach kind [lsort [array names kinds]] { puts $report [format "  %-18s %5d" $kind $kinds($kind)] }
puts $report "\nDecap by region, priority zone and cell"
foreach key [lsort [array names decap_count]] {
    puts $report [format "  %-22s %7d cells %11.1f um2" $key $decap_count($key) $decap_area($key)]
}
puts $report [format "\nStart: %d fill cells removed; %d decap cells added" $fill_count $decap_index]
puts $report "Tie nets: [llength $tie_nets], unrouted [llength $unrouted]; router violations $drc_violations; antenna violations $antenna_violations"
puts $report "Start cells moved [llength $moved_cells], removed [llength $missing_cells]; start nets rerouted or reconnected [llength $rerouted]"
puts $report "Spare cells by place (open_metal3: no routed Metal2 or Metal3 over the cells; open_metal2: no Metal2; channel: no Metal2 over the tied pins and a free Metal3 track; reachable: tied pins reachable past the routed Metal2; near: within 120 um of the cluster's centre, far: within 240 um, wide: within 480 um)"
foreach key [lsort [array names ::spare_tiers]] { puts $report [format "  %-22s %5d" $key $::spare_tiers($key)] }
close $report
puts [exec cat $::env(REPORTS_DIR)/spares.rpt]

set channel [open $::env(RESULTS_DIR)/spares.tsv w]
puts $channel "# name\tcell\tx_um\ty_um\tregion\tcluster"
foreach row $spare_rows { puts $channel [join $row \t] }
close $channel

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set failed 0
foreach {count text} [list [llength $moved_cells] "start cells moved: [lrange $moved_cells 0 9]" \
                          [llength $missing_cells] "start cells removed: [lrange $missing_cells 0 9]" \
                          [llength $rerouted] "start nets rerouted or reconnected: [lrange $rerouted 0 9]" \
                          [llength $unrouted] "tie nets without wires: [lrange $unrouted 0 9]" \
                          $drc_violations "router violations (reports/6_spares_drc.rpt) on tie nets $stuck_nets" \
                          [expr {!$placement_ok}] "placement check failed (reports/spares_placement.rpt)" \
                          $antenna_violations "antenna violations"] {
    if {$count} {
        puts "Spares FAIL: $count $text"
        set failed 1
    }
}
if {$failed} { exit 1 }
