# Timing ECO on the routed database
# Setup and hold are read with the sign-off run's own extraction. A database
# that meets both is kept as it is. Otherwise setup and hold are repaired with
# clock nets, clock cells and the trunk held, the edited nets are routed again,
# and the stage counts the untouched nets whose wiring the router changed and
# fails if any is a clock net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BGE_FLOW)/fastroute.tcl
# The routing layers and adjustments of the flow; its scan rethread stays out
set ::bge_eco 1
source $::env(BGE_FLOW)/pre_grt.tcl

# Sign-off parasitics
read_spef -corner slow $::env(BGE_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(BGE_SPEF_DIR)/fast_1p32V_m40C.spef

puts "ECO start"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set block [ord::get_db_block]

# Wiring of every routed net, to compare after the route
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    return [list [$wire getLength] [$wire count]]
}
array set wiring {}
foreach net [$block getNets] {
    set wiring([$net getName]) [wire_print $net]
}

# Cells and connections before the edits
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
array set connected {}
foreach net [$block getNets] {
    set connected([$net getName]) [net_pins $net]
}

# Clock nets and the cells on them stay as they are
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [[$iterm getInst] getName] }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]

# Repairs, where the sign-off extraction shows a miss
# The detailed router reroutes every net once any net changes (route-6: all
# 92,441 untouched nets, 1,943 of them clock nets, after two resized cells),
# so a database that needs no repair is kept as it is, routing and fill
# included.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "ECO: setup %.3f ns, hold %.3f ns before repair" $setup_slack $hold_slack]
if {$setup_slack >= 0.01 && $hold_slack >= 0.01} {
    puts "ECO: no edits, the routed database is kept as it is"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.03 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
repair_timing -setup -setup_margin 0.03 -verbose

# Only new and resized cells move in legalization
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Wires of every net with a new, resized or moved pin, or new connections
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![info exists connected($name)] || $connected($name) ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set rewired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "ECO: [dict size $touched] nets touched, $rewired wires removed"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Untouched nets must keep their wiring
set moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name] || ![info exists wiring($name)]} continue
    if {[wire_print $net] ne $wiring($name)} { lappend moved $name }
}
set moved_clocks [lmap name $moved {expr {[lsearch -exact $clock_nets $name] >= 0 ? $name : [continue]}}]
puts "ECO: [llength $moved] untouched nets rerouted, [llength $moved_clocks] of them clock nets"
if {[llength $moved]} {
    puts "ECO: rerouted: [lrange $moved 0 19]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {[llength $moved_clocks]} {
    puts "ECO FAIL: the router moved clock nets the ECO did not edit: $moved_clocks"
    exit 1
}
