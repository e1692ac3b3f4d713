# A buffer at each port that switches, after the scan stitch
#
# The stock flow buffers the ports at global placement, before the scan
# stitch. The stitch then joins scan_in to the first flop of each chain and
# the last flop's Q to scan_out, and test_mode is held by case analysis, which
# the stock port buffering and repair skip. Sign-off wants a buffer at each
# port that switches and holds every net to the Liberty's fanout (8),
# capacitance and slew limits, so this script puts a buffer at every input
# and output port that meets logic directly, and a fanout tree of buffers,
# at most eight loads each, behind an input with more loads. Delay does not
# matter on these nets (test_mode and the scan ports are static in the
# functional mode, and shift runs at 25 MHz), only the electrical limits.

set ::bge_port_cell sg13g2_buf_4
set ::bge_tree_fanout 8

proc bge_dbu {} { return [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc bge_iterm_xy {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}

proc bge_port_xy {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place an instance at (x, y) in database units, clamped into the core
proc bge_place_at {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, int($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, int($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A new buffer whose input joins in_net; returns the instance
proc bge_new_buffer {name in_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::bge_port_cell] $name]
    [$inst findITerm A] connect $in_net
    set out_net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm X] connect $out_net
    bge_place_at $inst $x $y
    incr ::bge_buffers_added
    return $inst
}

# Split points (lists of {item x y}) into groups of at most size, halving
# along the wider side
proc bge_bisect {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bge_bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [bge_bisect [lrange $sorted $half end] $size]]
}

# Give the net's loads (iterms) a tree of buffers with at most fanout loads a
# driver. The loads are moved off net; net drives the tree's top level.
proc bge_fanout_tree {net prefix} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [bge_iterm_xy $iterm] x y
        lappend points [list $iterm $x $y]
    }
    set level 0
    while {[llength $points] > $::bge_tree_fanout} {
        incr level
        set next {}
        set index 0
        foreach group [bge_bisect $points $::bge_tree_fanout] {
            set sx 0
            set sy 0
            foreach point $group {
                incr sx [lindex $point 1]
                incr sy [lindex $point 2]
            }
            set cx [expr {$sx / [llength $group]}]
            set cy [expr {$sy / [llength $group]}]
            set buffer [bge_new_buffer ${prefix}_tree_${level}_$index $net $cx $cy]
            set out_net [[$buffer findITerm X] getNet]
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $out_net
            }
            lappend next [list [$buffer findITerm A] $cx $cy]
            incr index
        }
        set points $next
    }
}

proc bge_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set ::bge_buffers_added 0
set bge_ports_buffered {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    # The clock ports get their input buffers with the trunk
    if {$name in {core_clk cfg_clk scan_clk}} continue
    set prefix "port_[regsub -all {[^A-Za-z0-9]} $name _]"
    if {[$bterm getIoType] eq "INPUT"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        if {![llength $loads]} continue
        if {[llength $loads] == 1 && [bge_is_buffer [[lindex $loads 0] getInst]]} continue
        # One buffer at the port takes every load, then a tree behind it
        lassign [bge_port_xy $bterm] x y
        set buffer [bge_new_buffer ${prefix}_input $net $x $y]
        set out_net [[$buffer findITerm X] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out_net
        }
        if {[llength $loads] > $::bge_tree_fanout} { bge_fanout_tree $out_net $prefix }
        lappend bge_ports_buffered $name
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver ""
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr others }
        }
        if {$driver eq ""} continue
        if {!$others && [bge_is_buffer [$driver getInst]]} continue
        # The port moves to a net of its own behind a buffer, and the net
        # left behind gets a name of its own. Kept under the port's name, a
        # tie cell's net was joined to the port again by the netlist writer,
        # so two drivers met (route-5 to route-7: s_axi_bresp[0] and
        # s_axi_rresp[0]).
        lassign [bge_port_xy $bterm] x y
        $bterm disconnect
        $net rename ${prefix}_driver
        set buffer [bge_new_buffer ${prefix}_output $net $x $y]
        $bterm connect [[$buffer findITerm X] getNet]
        lappend bge_ports_buffered $name
    }
}
puts "Port buffers: $::bge_buffers_added buffers on [llength $bge_ports_buffered] ports: $bge_ports_buffered"
