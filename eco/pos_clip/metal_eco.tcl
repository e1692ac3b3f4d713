# Metal-only functional change on the spares stage's database
# The edits connect spare cells to existing nets and to new ones. No cell is
# added, removed or moved, fill included. Only the nets whose pins changed
# are routed, on Metal2 to Metal5, with every other net held
# (flow/eco_hold.tcl). The stage fails if a cell moved, if a net that was not
# edited changed its wiring, if the supply nets changed, or if the edited nets
# leave a router or antenna violation.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_start.odb
source $::env(BGE_FLOW)/fastroute.tcl
set ::bge_eco 1
source $::env(BGE_FLOW)/pre_grt.tcl
source $::env(BGE_FLOW)/eco_hold.tcl

set block [ord::get_db_block]

# Start state
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    return [list [$wire getId] [$wire length] [$wire count]]
}
proc swire_print {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            set what [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
            lappend shapes [list $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}
array set start_cells {}
foreach inst [$block getInsts] {
    set start_cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
array set start_wiring {}
foreach net [$block getNets] {
    set start_wiring([$net getName]) [wire_print $net]
}
set supply_print {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supply_print [$net getName] [swire_print $net] }
}

# A held net routed again keeps its pins, so the incremental global route
# leaves it out: its route guides are made from its old wire, 1.5 um around
# each segment and via, on Metal2 and up
proc guides_from_wire {net} {
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set lowest [$tech findLayer Metal2]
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
                lassign [$shape getViaXY] x y
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
                set box [list $x $y $x $y]
            } else {
                set layers [list [$shape getTechLayer]]
                set shape_box [$shape getBox]
                set box [list [$shape_box xMin] [$shape_box yMin] [$shape_box xMax] [$shape_box yMax]]
            }
            lassign $box x0 y0 x1 y1
            foreach layer $layers {
                if {[$layer getRoutingLevel] < [$lowest getRoutingLevel]} { set layer $lowest }
                odb::dbGuide_create $net $layer $layer [odb::new_Rect [expr {$x0 - 1500}] [expr {$y0 - 1500}] \
                                                            [expr {$x1 + 1500}] [expr {$y1 + 1500}]] 0
            }
        }
    }
}

# Names from the Verilog netlist: hierarchical ones keep their brackets
# escaped in the database
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} { set object [$::block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $object
}

# Edits
global_route -start_incremental
set touched [dict create]
set new_count 0
set moved_count 0
set untouchable {}
set channel [open $::env(BGE_METAL_EDITS) r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net {
            set name [string map {[ \\[ ] \\]} [lindex $fields 1]]
            if {[$block findNet $name] ne "NULL"} { error "Metal ECO: net $name exists already" }
            odb::dbNet_create $block $name
            incr new_count
        }
        connect {
            lassign $fields - inst_name pin_name net_name
            set inst [find_object Inst $inst_name]
            if {$inst eq "NULL"} { error "Metal ECO: no cell $inst_name" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "Metal ECO: no pin $pin_name on $inst_name" }
            set net [find_object Net $net_name]
            if {$net eq "NULL"} { error "Metal ECO: no net $net_name for $inst_name/$pin_name" }
            # dont_touch keeps repairs off the clock nets and the spares, and
            # is given back after the edits
            foreach object [list $inst $net [$iterm getNet]] {
                if {$object ne "NULL" && [$object isDoNotTouch]} {
                    $object setDoNotTouch false
                    lappend untouchable $object
                }
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                if {[$old getSigType] in {POWER GROUND}} { error "Metal ECO: $inst_name/$pin_name is a supply pin" }
                dict set touched [$old getName] $old
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched [$net getName] $net
            incr moved_count
        }
        default { error "Metal ECO: unparsed edit line: $line" }
    }
}
close $channel
foreach object [lsort -unique $untouchable] { $object setDoNotTouch true }
puts "Metal ECO: $new_count new nets, $moved_count pins connected, [dict size $touched] nets touched"

# A tie net left with its tie cell alone keeps the cell and loses its wire,
# and is not routed. Removing such nets left their tie cells on no net, which
# the sign-off counted as 8 cells removed (runs/metal-1.rst, the release run);
# kept, it counts none.
set emptied {}
dict for {name net} $touched {
    set inputs [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $inputs] == 0} {
        lappend emptied $name
    }
}
foreach name $emptied {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict unset touched $name
}
puts "Metal ECO: [llength $emptied] tie nets left without loads keep only their tie cell: $emptied"

# Held nets that a router violation of an earlier pass named are routed
# again with the edited ones
set guided {}
if {[info exists ::env(BGE_METAL_FREE)] && [file exists $::env(BGE_METAL_FREE)]} {
    set channel [open $::env(BGE_METAL_FREE) r]
    while {[gets $channel name] >= 0} {
        if {[string trim $name] eq ""} continue
        set net [find_object Net $name]
        if {$net eq "NULL"} { error "Metal ECO: net $name to be routed again is not in the design" }
        if {[$net getSigType] in {POWER GROUND}} { error "Metal ECO: $name is a supply net" }
        dict set touched [$net getName] $net
        lappend guided $net
        puts "Metal ECO: $name routed again, after a violation in an earlier pass"
    }
    close $channel
}
dict for {name net} $touched {
    if {$net in $guided} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# A pin of an edited net under held Metal2 has no access point, which stops
# the router (DRT-1231): the held nets over it are routed again too
bge_hold::read_patches $::env(BGE_FROM_DEF)
bge_hold::index_metal2 $block
set metal2_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer Metal2]] getGridX]
set blocking {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        if {[bge_hold::pin_reachable $iterm $metal2_tracks]} continue
        set box [$iterm getBBox]
        foreach shape [bge_hold::metal2_near [expr {[$box xMin] - 320}] [expr {[$box yMin] - 365}] \
                           [expr {[$box xMax] + 320}] [expr {[$box yMax] + 365}] $name] {
            set held [lindex $shape 4]
            if {![dict exists $touched $held]} { lappend blocking $held }
        }
    }
}
foreach name [lsort -unique $blocking] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set touched $name $net
    lappend guided $net
}
puts "Metal ECO: [llength [lsort -unique $blocking]] held nets over pins of edited nets are routed again: [lsort -unique $blocking]"
global_route -end_incremental
# By name: a sort of the object handles follows their addresses, which change
# from run to run, and so did the order of the wire table in the database
foreach name [lsort -unique [lmap net $guided {$net getName}]] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    guides_from_wire $net
    odb::dbWire_destroy [$net getWire]
}


# Edited nets routed, every other net held
bge_hold::hold_nets $block $touched
# Pins of the edited nets keep the access points of the routed database,
# which the fill and decap of the spares stage were placed clear of; with
# access points made anew, pins beside decap had none (DRT-1231). The held
# nets' pins lose theirs, which would stop the router when it writes its own
# back (DRT-0300).
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]]} continue
        $iterm clearPrefAccessPoints
    }
}
# A long edited net can break the antenna rule at a gate: its global route
# takes a jumper to a higher layer near the gate, since a diode would be a new
# cell. The held nets are special by now, so only the edited nets are
# repaired, and the edited clock nets are kept out too: a jumper near a clock
# buffer left its output pin without an access point (DRT-1231).
set clock_edited {}
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
        $net setSpecial
        lappend clock_edited $net
    }
}
repair_antennas -jumper_only
foreach net $clock_edited { $net clearSpecial }

set end_iteration 8
if {[info exists ::env(BGE_METAL_DRT_END_ITER)]} { set end_iteration $::env(BGE_METAL_DRT_END_ITER) }
# A pin that the router still finds no access to stops it (DRT-1231): the
# held nets with wires within 1.5 um of the pin are written out, and the next
# pass routes them again
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -verbose 1 -droute_end_iter $end_iteration} message]} {
    set pin_name ""
    set channel [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log r]
    foreach line [split [read $channel] \n] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $channel
    if {$pin_name eq ""} { error $message }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "Metal ECO: no cell for $pin_name" }
    set box [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getBBox]
    set x0 [expr {[$box xMin] - 1500}]
    set y0 [expr {[$box yMin] - 1500}]
    set x1 [expr {[$box xMax] + 1500}]
    set y1 [expr {[$box yMax] + 1500}]
    bge_hold::release_nets $block
    set near {}
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $itr begin $wire
        set hit 0
        while {!$hit && [$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] sx0 sy0
                    set sx1 $sx0
                    set sy1 $sy0
                } else {
                    set shape_box [$shape getBox]
                    lassign [list [$shape_box xMin] [$shape_box yMin] [$shape_box xMax] [$shape_box yMax]] sx0 sy0 sx1 sy1
                }
                if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} { lappend near [$net getName] }
    }
    set channel [open $::env(RESULTS_DIR)/metal_free_nets.txt w]
    foreach name $near { puts $channel $name }
    close $channel
    puts "Metal ECO FAIL: no access to $pin_name; held nets near it, for the next pass: $near"
    exit 1
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/metal_antennas.log]
bge_hold::release_nets $block
global_connect

# The start's cells, the untouched nets and the supply as they were
set moved_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cells($name)]} { lappend moved_cells "$name (new)"; continue }
    if {$start_cells($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
        lappend moved_cells $name
    }
}
set removed_cells [lmap name [array names start_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![info exists start_wiring($name)] || $name in $emptied} continue
    if {[wire_print $net] ne $start_wiring($name)} { lappend rerouted $name }
}
set supply_now {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supply_now [$net getName] [swire_print $net] }
}
set unrouted [lmap name [dict keys $touched] {expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}}]
set drc_violations 0
set free_nets {}
set channel [open $::env(REPORTS_DIR)/6_metal_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr drc_violations }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
        if {![regexp {^net:(.+)$} $source -> name] || [dict exists $touched $name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend free_nets $name }
    }
}
close $channel
set channel [open $::env(RESULTS_DIR)/metal_free_nets.txt w]
foreach name [lsort -unique $free_nets] { puts $channel $name }
close $channel

# Layers of the edited nets' wires
array set layer_use {}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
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
                incr layer_use([[$via getBottomLayer] getName]-[[$via getTopLayer] getName])
            } else {
                incr layer_use([[$shape getTechLayer] getName])
            }
        }
    }
}
set report [open $::env(REPORTS_DIR)/metal_eco.rpt w]
puts $report "Metal-only change on the spares stage's database"
puts $report "Edits: $new_count new nets, $moved_count pins connected, [dict size $touched] nets routed, [llength $emptied] tie nets left without loads"
puts $report "Cells moved or added [llength $moved_cells], removed [llength $removed_cells]; untouched nets rerouted [llength $rerouted]; supply wiring [expr {$supply_now eq $supply_print ? "unchanged" : "CHANGED"}]"
puts $report "Router violations $drc_violations; antenna violations $antenna_violations; edited nets without wires [llength $unrouted]"
puts $report "Shapes of the edited nets by layer:"
foreach key [lsort [array names layer_use]] { puts $report [format "  %-18s %6d" $key $layer_use($key)] }
close $report
puts [exec cat $::env(REPORTS_DIR)/metal_eco.rpt]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

set failed 0
set bad_layers {}
foreach key [array names layer_use] {
    if {[string match *TopMetal* $key]} { lappend bad_layers $key }
}
foreach {count text} [list [llength $moved_cells] "cells moved or added: [lrange $moved_cells 0 9]" \
                          [llength $removed_cells] "cells removed: [lrange $removed_cells 0 9]" \
                          [llength $rerouted] "untouched nets rerouted: [lrange $rerouted 0 9]" \
                          [expr {$supply_now ne $supply_print}] "supply wiring changed" \
                          [llength $unrouted] "edited nets without wires: [lrange $unrouted 0 9]" \
                          $drc_violations "router violations (reports/6_metal_drc.rpt)" \
                          $antenna_violations "antenna violations (reports/metal_antennas.log)" \
                          [llength $bad_layers] "wires on layers the change may not use: $bad_layers"] {
    if {$count} {
        puts "Metal ECO FAIL: $count $text"
        set failed 1
    }
}
if {$failed} { exit 1 }
