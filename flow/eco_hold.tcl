# Routing held through an ECO's detailed route
#
# The detailed router rips up and reroutes every regular net that it is given,
# however few changed: route-6's ECO rerouted all 92,441 nets, 1,943 clock
# nets among them, after two resized cells. A held net is turned into a
# special net for the time of the route: its wire is detached and kept aside,
# and a special wire with the same shapes stands in for it, so that the
# router keeps clear of it and leaves it alone. After the route the special
# wire goes and the kept wire is attached again, unchanged.

namespace eval bge_hold {
    variable kept_wires
    array set kept_wires {}
    variable stand_ins
    array set stand_ins {}
    variable patches
    array set patches {}
}

# The wire's patches (RECT entries, which the router adds for minimum area)
# are not shapes to the path iterator, so they are read from the routed
# database's DEF: one list of {layer x0 y0 x1 y1} per net
proc bge_hold::read_patches {def_file} {
    variable patches
    array unset patches
    set in_nets 0
    set name ""
    set count 0
    set channel [open $def_file r]
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            set name $net_name
            continue
        }
        if {[string first RECT $line] < 0} continue
        if {![regexp {(?:NEW|ROUTED) (\S+) (?:TAPER |TAPERRULE \S+ )?\( (-?\d+) (-?\d+) \) (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                  $line -> layer x y dx0 dy0 dx1 dy1]} {
            error "ECO hold: unparsed patch line in $def_file: $line"
        }
        lappend patches($name) [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] \
                                    [expr {$x + $dx1}] [expr {$y + $dy1}]]
        incr count
    }
    close $channel
    if {!$in_nets} { error "ECO hold: no NETS section in $def_file" }
    puts "ECO hold: $count patches on [array size patches] nets read from $def_file"
    return $count
}

# The stand-in shapes of a wire: rectangles on their layers and vias at their
# points. Returns {segments vias} with the counts made.
proc bge_hold::copy_shapes {wire swire} {
    variable patches
    set tech [[ord::get_db] getTech]
    set name [[$swire getNet] getName]
    if {[info exists patches($name)]} {
        foreach patch $patches($name) {
            lassign $patch layer_name x0 y0 x1 y1
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            odb::dbSBox_create $swire [$tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
        }
    }
    set segments 0
    set vias 0
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set tech_via [$shape getTechVia]
                if {$tech_via ne "NULL"} {
                    odb::dbSBox_create $swire $tech_via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getVia] $x $y NONE
                }
                incr vias
            } else {
                set layer [$shape getTechLayer]
                set box [$shape getBox]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                # Width across the run: the narrower side
                set width [expr {min($x1 - $x0, $y1 - $y0)}]
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
                incr segments
            }
        }
    }
    return [list $segments $vias]
}

# Hold every routed regular net whose name is not in the dict free
proc bge_hold::hold_nets {block free} {
    variable kept_wires
    variable stand_ins
    set held 0
    set segments 0
    set vias 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $free $name]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        lassign [copy_shapes $wire $swire] s v
        incr segments $s
        incr vias $v
        $wire detach
        # A special net with route guides stops the router (DRT-0218)
        $net clearGuides
        $net setSpecial
        set kept_wires($name) $wire
        set stand_ins($name) $swire
        incr held
    }
    puts "ECO hold: $held nets held, $segments segments and $vias vias as stand-ins"
    return $held
}

# Give the held nets back their wires
proc bge_hold::release_nets {block} {
    variable kept_wires
    variable stand_ins
    set released 0
    foreach name [array names kept_wires] {
        set net [$block findNet $name]
        odb::dbSWire_destroy $stand_ins($name)
        $net clearSpecial
        $kept_wires($name) attach $net
        incr released
    }
    array unset kept_wires
    array unset stand_ins
    puts "ECO hold: $released nets released"
    return $released
}

# Pin access for the cells that an ECO adds or resizes
#
# The held nets' Metal2 runs over every cell row. A new cell whose pins lie
# under them cannot be reached without a short, since the router may not
# move a held net (route-6: 23 shorts at 14 new cells after three passes).
# Each new or resized cell is therefore checked before routing: a pin is
# reachable if a Via1 landing on some Metal2 track over it keeps the spacing
# to every other net's Metal2 shapes. A cell with a pin out of reach moves to
# the nearest free sites where all of its pins are reachable.

namespace eval bge_hold {
    variable m2_bins
    array set m2_bins {}
    variable bin 10000
    variable occupied
    array set occupied {}
}

# Metal2 shapes of every routed net and patch, in 10 um bins
proc bge_hold::index_metal2 {block} {
    variable m2_bins
    variable bin
    variable patches
    array unset m2_bins
    set tech [[ord::get_db] getTech]
    set metal2 [$tech findLayer Metal2]
    array set via_boxes {}
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        set boxes {}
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
                            if {[$via_box getTechLayer] ne $metal2} continue
                            lappend via_boxes($via_name) [list [$via_box xMin] [$via_box yMin] \
                                                              [$via_box xMax] [$via_box yMax]]
                        }
                    }
                    lassign [$shape getViaXY] x y
                    foreach via_box $via_boxes($via_name) {
                        lassign $via_box x0 y0 x1 y1
                        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                } elseif {[$shape getTechLayer] eq $metal2} {
                    set box [$shape getBox]
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {[info exists patches($name)]} {
            foreach patch $patches($name) {
                lassign $patch layer_name x0 y0 x1 y1
                if {$layer_name eq "Metal2"} { lappend boxes [list $x0 $y0 $x1 $y1] }
            }
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    lappend m2_bins($bx,$by) [list $x0 $y0 $x1 $y1 $name]
                }
            }
            incr count
        }
    }
    puts "ECO access: $count Metal2 shapes indexed"
}

# Metal2 shapes of other nets that meet the box
proc bge_hold::metal2_near {x0 y0 x1 y1 own} {
    variable m2_bins
    variable bin
    set found {}
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![info exists m2_bins($bx,$by)]} continue
            foreach shape $m2_bins($bx,$by) {
                lassign $shape sx0 sy0 sx1 sy1 name
                if {$name eq $own} continue
                if {$sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
                lappend found $shape
            }
        }
    }
    return $found
}

# True if a Via1 landing on a Metal2 track over the pin keeps its spacing.
# Landing: 0.10 um either side of the track, 0.145 um above and below the
# via; spacing 0.22 um, a little over Metal2's 0.21.
proc bge_hold::pin_reachable {iterm tracks} {
    set box [$iterm getBBox]
    set px0 [$box xMin]
    set py0 [$box yMin]
    set px1 [$box xMax]
    set py1 [$box yMax]
    set net [$iterm getNet]
    set own [expr {$net eq "NULL" ? "" : [$net getName]}]
    set reach_x [expr {100 + 220}]
    set reach_y [expr {145 + 220}]
    foreach x $tracks {
        if {$x < $px0 || $x > $px1} continue
        set blocked {}
        foreach shape [metal2_near [expr {$x - $reach_x}] [expr {$py0 - $reach_y}] \
                           [expr {$x + $reach_x}] [expr {$py1 + $reach_y}] $own] {
            lassign $shape sx0 sy0 sx1 sy1
            lappend blocked [list [expr {$sy0 - $reach_y}] [expr {$sy1 + $reach_y}]]
        }
        # Is some y in the pin clear of every blocked interval?
        set y $py0
        foreach interval [lsort -integer -index 0 $blocked] {
            lassign $interval b0 b1
            if {$b0 > $y} break
            if {$b1 >= $y} { set y [expr {$b1 + 1}] }
        }
        if {$y <= $py1} { return 1 }
    }
    return 0
}

proc bge_hold::cell_reachable {inst tracks} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} continue
        if {![pin_reachable $iterm $tracks]} { return 0 }
    }
    return 1
}

# Occupied spans of each row, by 10 um bins: every placed cell and hard
# placement blockage
proc bge_hold::index_rows {block} {
    variable occupied
    variable bin
    array unset occupied
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
    }
}

proc bge_hold::occupy {x0 y0 x1 y1 name} {
    variable occupied
    variable bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
            lappend occupied($bx,$by) [list $x0 $y0 $x1 $y1 $name]
        }
    }
}

proc bge_hold::is_free {x0 y0 x1 y1 self} {
    variable occupied
    variable bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
            if {![info exists occupied($bx,$by)]} continue
            foreach span $occupied($bx,$by) {
                lassign $span sx0 sy0 sx1 sy1 name
                if {$name eq $self && $name ne ""} continue
                if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
                return 0
            }
        }
    }
    return 1
}

# Move each listed cell whose pins are out of reach to the nearest sites
# (same row or up to three rows away, up to 60 sites aside) where they are
# all reachable. Returns the cells that found no such place.
proc bge_hold::clear_pin_access {block insts} {
    set tech [[ord::get_db] getTech]
    set grid [$block findTrackGrid [$tech findLayer Metal2]]
    set tracks [$grid getGridX]
    index_metal2 $block
    index_rows $block
    # Row segments by their y
    array set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set row_ys [lsort -integer [array names segments]]
    set moved 0
    set stuck {}
    foreach inst $insts {
        if {[cell_reachable $inst $tracks]} continue
        lassign [$inst getLocation] ox oy
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set orient0 [$inst getOrient]
        set row_index [lsearch -exact -integer $row_ys $oy]
        if {$row_index < 0} { error "ECO access: [$inst getName] is not on a row" }
        set candidates {}
        for {set dr -3} {$dr <= 3} {incr dr} {
            if {$row_index + $dr < 0 || $row_index + $dr >= [llength $row_ys]} continue
            set ry [lindex $row_ys [expr {$row_index + $dr}]]
            foreach segment $segments($ry) {
                lassign $segment rx0 rx1 site orient
                set base [expr {$rx0 + (($ox - $rx0) / $site) * $site}]
                for {set k -60} {$k <= 60} {incr k} {
                    set x [expr {$base + $k * $site}]
                    if {$x < $rx0 || $x + $width > $rx1} continue
                    lappend candidates [list [expr {abs($x - $ox) + abs($ry - $oy)}] $x $ry $orient]
                }
            }
        }
        set placed 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance x y orient
            if {![is_free $x $y [expr {$x + $width}] [expr {$y + $height}] [$inst getName]]} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            if {[cell_reachable $inst $tracks]} {
                set placed 1
                occupy $x $y [expr {$x + $width}] [expr {$y + $height}] [$inst getName]
                puts [format "ECO access: %s moved %.2f um to reach its pins" [$inst getName] [expr {$distance / 1000.0}]]
                incr moved
                break
            }
        }
        if {!$placed} {
            $inst setOrient $orient0
            $inst setLocation $ox $oy
            lappend stuck [$inst getName]
        }
    }
    puts "ECO access: [llength $insts] cells checked, $moved moved, [llength $stuck] out of reach: $stuck"
    return $stuck
}
