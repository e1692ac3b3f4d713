# Planned clock trunk, regional gates and cfg root delay, ahead of the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place an instance on the row and site nearest to (x, y) in microns
proc place_near {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    foreach row [$block getRows] {
        set distance [expr {abs([lindex [$row getOrigin] 1] - $y * $dbu)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    lassign [$best getOrigin] row_x row_y
    set site [[$best getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set column [expr {round(($x * $dbu - $width / 2.0 - $row_x) / $site)}]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {$row_x + $column * $site}] $row_y
    $inst setPlacementStatus PLACED
}

# A net never shares its name with an instance: the SPEF reader takes the
# nodes of such a net for pins of the instance and leaves the net unannotated.
proc clock_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "clock net $name would share its name with an instance"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::clock_trunk_nets $net
    return $net
}

# A buffer at (x, y) from the net in_net to a new net, which it returns
proc trunk_buffer {name cell in_net x y} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "trunk buffer $name would share its name with a net"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$inst findITerm A] connect $in_net
    set out_net [clock_net ${name}_out]
    [$inst findITerm X] connect $out_net
    place_near $inst $x $y
    lappend ::clock_trunk_insts $inst
    return $out_net
}

# A chain of buffers clumped around (x, y), used as a matched delay
proc trunk_pad {prefix cell in_net stages x y} {
    set net $in_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set net [trunk_buffer ${prefix}_$stage $cell $net $x [expr {$y + 4 * ($stage - 1)}]]
    }
    return $net
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set ::clock_trunk_insts {}
set ::clock_trunk_nets {}

# Die and macro geometry
set die [$block getDieArea]
set die_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set die_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}

# The central column lies between the west banks' east edges and the east banks' west edges
set column_west ""
set column_east ""
foreach sram $srams {
    if {![regexp {^u_lane\d+/} [$sram getName]]} continue
    set box [$sram getBBox]
    if {[microns [$box xMax]] < $die_x} {
        set edge [microns [$box xMax]]
        if {$column_west eq "" || $edge > $column_west} { set column_west $edge }
    } else {
        set edge [microns [$box xMin]]
        if {$column_east eq "" || $edge < $column_east} { set column_east $edge }
    }
}
set column_x [expr {($column_west + $column_east) / 2.0}]
puts [format "Clock trunk: column %.2f to %.2f um, centre (%.2f, %.2f)" $column_west $column_east $column_x $die_y]

# Pin edge of each lane's banks, from their SRAM clock pins
set lane_edge [dict create]
foreach sram $srams {
    if {![regexp {^u_lane(\d+)/} [$sram getName] -> lane]} continue
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *_CLK $pin] || [string match *BIST* $pin]} continue
        dict set lane_edge $lane [lindex [pin_xy $iterm] 1]
    }
}

# Regional gates and their enable flops
set gates [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[regexp {^u_lane(\d+)/} [$inst getName] -> lane]} {
        dict set gates $lane $inst
    } elseif {[string match u_rls/* [$inst getName]]} {
        dict set gates rls $inst
    }
}
if {[dict size $gates] != 5} {
    error "expected five regional gates, found [dict keys $gates]"
}

# Ports, input buffers and muxes
set core_port [$block findBTerm core_clk]
set cfg_port [$block findBTerm cfg_clk]
set roots [dict create]
foreach port [list $core_port $cfg_port] {
    set name [$port getName]
    set box [$port getBBox]
    set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set mux_iterm [lindex [[$port getNet] getITerms] 0]
    set mux [$mux_iterm getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        error "$name does not drive a clock mux directly"
    }
    dict set roots $name [list $port_x $mux $mux_iterm]
}
set core_top [microns [[$block getCoreArea] yMax]]

# Buffer at each port, then its mux beside it
# The cfg cells sit west of the ports and the core cells east, so that they do
# not compete for the same sites.
set trunk_cell sg13g2_buf_16
dict for {name root} $roots {
    lassign $root port_x mux mux_iterm
    set side [expr {$name eq "cfg_clk" ? -1 : 1}]
    set x [expr {$port_x + $side * 8.0}]
    set port_net [$mux_iterm getNet]
    $mux_iterm disconnect
    set buffered [trunk_buffer ${name}_input sg13g2_buf_8 $port_net $x [expr {$core_top - 2.0}]]
    $mux_iterm connect $buffered
    place_near $mux $x [expr {$core_top - 6.0}]
    lappend ::clock_trunk_insts $mux
}

# Core trunk
# A root buffer below the mux feeds three buffers, each driving one run down
# the column: to the south channel's gates, to the RLS gate and the ungated
# tap at the centre, and to a buffer at the north channel for its gates. The
# north run gets that buffer for the wire delay that the long south run has.
# route-4's trunk went to the centre first and back up to the north channel,
# five stages in all. With the centre and the south on one run, the mux
# driving the three run buffers, and a buffer at each end, the south gates came
# 0.21 ns after the north ones and 0.95 ns after the port.
set core_mux [lindex [dict get $roots core_clk] 1]
set ungated_net [[$core_mux findITerm X] getNet]
[$core_mux findITerm X] disconnect
set mux_net [clock_net core_clk_muxed]
[$core_mux findITerm X] connect $mux_net
set trunk_top [expr {$core_top - 12.0}]
set root_net [trunk_buffer core_trunk_root $trunk_cell $mux_net $column_x $trunk_top]
set north_run [trunk_buffer core_trunk_0 $trunk_cell $root_net [expr {$column_x - 12.0}] [expr {$trunk_top - 4.0}]]
set centre_run [trunk_buffer core_trunk_1 $trunk_cell $root_net $column_x [expr {$trunk_top - 4.0}]]
set south_run [trunk_buffer core_trunk_2 $trunk_cell $root_net [expr {$column_x + 12.0}] [expr {$trunk_top - 4.0}]]

set channel_mid [dict create]
dict set channel_mid north [expr {([dict get $lane_edge 2] + [dict get $lane_edge 3]) / 2.0}]
dict set channel_mid south [expr {([dict get $lane_edge 0] + [dict get $lane_edge 1]) / 2.0}]
set region_net [dict create]
dict set region_net north [trunk_buffer core_north $trunk_cell $north_run $column_x [dict get $channel_mid north]]
dict set region_net south $south_run
dict set region_net centre $centre_run

# Each lane gate sits in the middle of its lane's half of the channel, and
# the RLS gate at the centre
set gate_place [dict create]
foreach {branch lanes} {north {2 3} south {0 1}} {
    foreach lane $lanes {
        set gate_y [expr {([dict get $lane_edge $lane] + [dict get $channel_mid $branch]) / 2.0}]
        dict set gate_place $lane [list [dict get $region_net $branch] $column_x $gate_y]
    }
}
dict set gate_place rls [list [dict get $region_net centre] [expr {$column_x + 20.0}] [expr {$die_y - 8.0}]]

# Gates, their drivers and enable flops
# The gate cell is too weak for the leaf spine, so a strong buffer beside it
# drives the region's taps.
set region_roots [dict create]
dict for {region place} $gate_place {
    lassign $place trunk_net x y
    set gate [dict get $gates $region]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $trunk_net
    place_near $gate $x $y
    lappend ::clock_trunk_insts $gate
    set leaf_net [[$gate findITerm GCLK] getNet]
    [$gate findITerm GCLK] disconnect
    set gate_net [clock_net core_gate_${region}]
    [$gate findITerm GCLK] connect $gate_net
    set drive [odb::dbInst_create $block [$db findMaster $trunk_cell] core_gate_${region}_drive]
    [$drive findITerm A] connect $gate_net
    [$drive findITerm X] connect $leaf_net
    place_near $drive [expr {$x + 12.0}] $y
    lappend ::clock_trunk_insts $drive
    dict set region_roots $region $drive
    set enable [driver_of [[$gate findITerm GATE] getNet]]
    set flop [$enable getInst]
    place_near $flop [expr {$x - 16.0}] $y
    lappend ::clock_trunk_insts $flop
}

# Ungated tap at the centre, in place of a gate and its driver
set tap_pad [trunk_buffer core_ungated_pad $trunk_cell [dict get $region_net centre] [expr {$column_x - 20.0}] [expr {$die_y + 4.0}]]
set tap [odb::dbInst_create $block [$db findMaster $trunk_cell] core_ungated_tap]
[$tap findITerm A] connect $tap_pad
[$tap findITerm X] connect $ungated_net
place_near $tap [expr {$column_x - 20.0}] [expr {$die_y - 8.0}]
lappend ::clock_trunk_insts $tap
dict set region_roots ungated $tap

# cfg root delay
# One stage for each core stage from the mux to a region's root driver
# (trunk buffer, region buffer, gate); the balance after the tree trims the
# rest.
lassign [dict get $roots cfg_clk] cfg_x cfg_mux
set cfg_leaf_net [[$cfg_mux findITerm X] getNet]
[$cfg_mux findITerm X] disconnect
set cfg_net [clock_net cfg_trunk_root]
[$cfg_mux findITerm X] connect $cfg_net
set cfg_net [trunk_pad cfg_pad $trunk_cell $cfg_net 3 [expr {$cfg_x - 30.0}] [expr {$core_top - 80.0}]]
set cfg_root [odb::dbInst_create $block [$db findMaster $trunk_cell] cfg_root]
[$cfg_root findITerm A] connect $cfg_net
[$cfg_root findITerm X] connect $cfg_leaf_net
place_near $cfg_root [expr {$cfg_x - 30.0}] [expr {$core_top - 84.0}]
lappend ::clock_trunk_insts $cfg_root
dict set region_roots cfg $cfg_root

# Planned trees below each region root (flow/clock_tree.tcl)
source $::env(BGE_ROOT)/flow/clock_tree.tcl

# Legalize the new cells, then hold the trunk where it is. The tree buffers
# stay PLACED, so that legalization after their sizing can move them.
detailed_placement
foreach inst $::clock_trunk_insts {
    $inst setPlacementStatus FIRM
}
puts "Clock trunk: [llength $::clock_trunk_insts] cells placed and held, [llength $::clock_tree_insts] tree buffers placed"

# Trunk wiring, and the nets above the leaves, at double width and spacing on
# Metal4 and Metal5. The spacing also halves those nets' coupling, which the
# clock's switching power follows.
set tech [$db getTech]
set ndr_width {}
set ndr_spacing {}
foreach layer {Metal4 Metal5} {
    set tech_layer [$tech findLayer $layer]
    lappend ndr_width $layer [expr {2 * [microns [$tech_layer getWidth]]}]
    lappend ndr_spacing $layer [expr {2 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $ndr_width -spacing $ndr_spacing
foreach net $::clock_trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach iterm $::clock_tree_upper_nets {
    set net [$iterm getNet]
    if {[lsearch -exact $::clock_trunk_nets $net] < 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
