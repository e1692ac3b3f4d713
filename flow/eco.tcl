# Clock, timing and electrical ECO on the routed database
# Clock arrivals, setup, hold, slew and capacitance are read with the
# sign-off run's own extraction. The planned trees' buffers are resized first
# where the clock sinks miss the trim's goals (flow/clock_trim.tcl). A
# database that needs no trim and meets the rest is kept as it is. Otherwise
# they are repaired with clock nets, clock cells and the trunk held; new and
# resized cells move where their pins can be reached, and only the edited
# nets are routed again: every other routed net is held as a special net for
# the time of the detailed route (flow/eco_hold.tcl). The stage fails if the
# wiring of any net that it did not edit has changed, or if an antenna
# violation is left. Router violations left on the edited nets fail it too,
# and name the held nets for the next pass.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Sign-off parasitics, then the flow's constraints on them
# The port budgets count from the mean clock arrival that the SDC measures
# when it is read, so the SPEF comes first, as in the sign-off. The tree
# stage's 6_final.sdc names the reference pins that it picked before routing
# (route-9: scan_in[3]'s hold at the fast corner read -0.019 ns there against
# the sign-off's +0.069 ns).
read_spef -corner slow $::env(BGE_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(BGE_SPEF_DIR)/fast_1p32V_m40C.spef
set ::clock_tree_built 1
read_sdc $::env(BGE_FLOW)/dordogne_bge_flow.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BGE_FLOW)/fastroute.tcl
# The routing layers and adjustments of the flow; its scan rethread stays out
set ::bge_eco 1
source $::env(BGE_FLOW)/pre_grt.tcl
source $::env(BGE_FLOW)/eco_hold.tcl

proc eco_report {when} {
    puts "ECO $when"
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    # The fanout count crashes this version of the timer (CheckFanouts); the
    # fanout limit is left to repair_design and the sign-off run
    puts [format "ECO %s: slew %d, capacitance %d violations" $when \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report start
set block [ord::get_db_block]

# Wiring of every routed net, to compare after the route: the wire object and
# its size in entries and shapes
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    return [list [$wire getId] [$wire length] [$wire count]]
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

# Clock trim: tree buffers resized where the extraction puts the latest or
# the earliest clock sink beyond the trim's goals (flow/clock_trim.tcl).
# Resized cells count as edits below: they are legalized and their nets
# routed again.
source $::env(BGE_FLOW)/clock_trim.tcl
set trimmed [bge_trim::run]

# Clock nets and the cells on them stay as they are from here on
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
# A database that needs no repair is kept as it is, routing and fill
# included.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "ECO: setup %.3f ns, hold %.3f ns, %d electrical violations before repair" \
          $setup_slack $hold_slack $electrical]
if {$setup_slack >= 0.01 && $hold_slack >= 0.01 && $electrical == 0 && ![llength $trimmed]} {
    puts "ECO: no edits, the routed database is kept as it is"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
}

remove_fillers
global_route -start_incremental
# Slew and capacitance on the nets that miss them, with 5% in hand since new
# nets are estimated. Every other net is held: repair_design would also
# buffer nets whose fanout this timer counts over 8 where sign-off, which
# judges the fanout limit, counts 8 or less (route-6: place38225/X drives 17
# pins here and 8 in sign-off).
proc eco_electrical_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
        if {$pin eq ""} { error "ECO: no pin or port $pin_name in the limit report" }
        lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    return [lsort -unique $nets]
}
set electrical_nets [eco_electrical_nets]
puts "ECO: slew or capacitance misses on [llength $electrical_nets] nets: $electrical_nets"
if {[llength $electrical_nets]} {
    set_dont_touch [get_nets -hierarchical *]
    unset_dont_touch [get_nets $electrical_nets]
    repair_design -slew_margin 5 -cap_margin 5 -verbose
    unset_dont_touch [get_nets -hierarchical *]
    set_dont_touch [get_nets $clock_nets]
}
# A net that an SRAM pin drives cannot be helped by sizing, and
# repair_design, reading its estimate, leaves it (route-6 and route-8: lane
# 2's gain bank A_DOUT[3] and [2] at 70 fF against 64, a wire repeater 350 um
# away). Each gets a buffer beside the pin, which then drives only the stub.
set pin_buffers 0
foreach net_name $electrical_nets {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} continue
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set pin [$driver getBBox]
    set macro [[$driver getInst] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
        set y [expr {[$macro yMin] / $dbu - 3.0}]
    } else {
        set y [expr {[$macro yMax] / $dbu + 3.0}]
    }
    insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
        -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_net_$pin_buffers
    puts [format "ECO: buffer at %s (%.1f, %.1f um)" [$driver getName /] $x $y]
    incr pin_buffers
}
# A net that still misses after repair_design gets a sg13g2_buf_8 beside its
# driver's pin, which then drives the whole wire. repair_design sees only its
# own estimate, not the sign-off extraction, and left a 305 fF net of a flop
# (inject_group[4]) and a buf_1 with 200 um of wire to an SRAM input
# (0.612 ns of slew against 0.595) on the run of the planned trees.
set driver_buffers 0
foreach net_name [eco_electrical_nets] {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [lsearch -exact $clock_nets $net_name] >= 0} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} { error "ECO: no place for the driver pin of $net_name" }
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_8 -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_driver_buffer_$driver_buffers -net_name eco_driver_net_$driver_buffers
    puts [format "ECO: driver buffer at %s on %s" [$driver getName /] $net_name]
    incr driver_buffers
}
repair_timing -setup -setup_margin 0.03 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -setup_margin 0.03 -verbose
eco_report "after repair (new nets estimated)"

# Antenna diodes at the gate pins that an earlier pass of this stage left
# over the antenna rule (BGE_ECO_DIODES, one "instance pin" a line)
# A new cell on a long wire can break the rule (route-9: the hold delay cell
# hold45592 on tap_q[22], whose input saw Metal3 of 489 times its gate area
# against 200). The stage then writes the pins out and fails, and make runs it
# again from the same database with a diode at each pin, so that the diodes
# are placed, checked for pin access and routed with the other edits in one
# route. The repairs are the same in every pass at the same thread count, so
# the pins' cells are there again; a pin that is not stops the stage. A diode
# added after the route, in the same session, left 223 other nets without
# wires; the cause was not traced.
set diode_count 0
if {[info exists ::env(BGE_ECO_DIODES)] && [file exists $::env(BGE_ECO_DIODES)]} {
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set channel [open $::env(BGE_ECO_DIODES) r]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign $line inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "ECO: antenna pin $inst_name/$pin_name, but no such cell after the repairs" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: antenna pin $inst_name/$pin_name has no net" }
        set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$diode_count]
        [$diode findITerm A] connect [$iterm getNet]
        lassign [$inst getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        puts "ECO: antenna diode [$diode getName] at $inst_name/$pin_name on [[$iterm getNet] getName]"
        incr diode_count
    }
    close $channel
    global_connect
}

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

# New and resized cells move where the held nets leave their pins in reach
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $inst
    }
}
bge_hold::read_patches $::env(BGE_FROM_DEF)
set out_of_reach [bge_hold::clear_pin_access $block $changed_cells]
# The placer keeps its own grid of the cells, which the moves left behind:
# a legalization with every cell locked renews it for the fill
set statuses {}
foreach inst [$block getInsts] {
    lappend statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach {inst status} $statuses {
    $inst setPlacementStatus $status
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
# Held nets that an earlier pass's route left in a spacing violation with an
# edited net (BGE_ECO_FREE, one net a line) are routed again with the edits
# (route-9's first passes: Metal2 spacing between u_rls/_01528_, whose driver
# was resized, and the held u_rls/_09795_, and between u_lane3/_0886_ and the
# held u_rls/_07174_, which the router cannot move)
if {[info exists ::env(BGE_ECO_FREE)] && [file exists $::env(BGE_ECO_FREE)]} {
    set channel [open $::env(BGE_ECO_FREE) r]
    while {[gets $channel name] >= 0} {
        if {[string trim $name] eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "ECO: net $name to be routed again is not in the design" }
        if {[lsearch -exact $clock_nets $name] >= 0} { error "ECO: $name is a clock net, which the ECO may not route" }
        dict set touched $name $net
        puts "ECO: $name routed again, after a spacing violation in an earlier pass"
    }
    close $channel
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

# The incremental global route may leave a few gcells over capacity around
# the new cells (the release run's first ECO: about 90 hold buffers, then
# GRT-0116). The detailed route of the edited nets is judged instead: its
# violations fail the stage and name the held nets for the next pass.
global_route -end_incremental -allow_congestion

# Every other routed net is held while the edited nets are routed. The
# access points that the routed database keeps for the held nets' pins stop
# the router when it writes its own back (DRT-0300), so they are cleared;
# the router makes them anew for the pins that it routes.
bge_hold::hold_nets $block $touched
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
# BGE_ECO_DRT_END_ITER cuts the router's iterations short, for trials only
set route_args {}
if {[info exists ::env(BGE_ECO_DRT_END_ITER)]} {
    set route_args [list -droute_end_iter $::env(BGE_ECO_DRT_END_ITER)]
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO: $antenna_violations antenna violations on the routed nets"
bge_hold::release_nets $block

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
# Router violations left on the edited nets: the held nets named in them are
# routed again in the next pass. One between edited nets only, or with a
# clock or supply net, stops the stage.
set drc_violations 0
set free_nets {}
set drc_stuck {}
set channel [open $::env(REPORTS_DIR)/6_eco_drc.rpt r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr drc_violations
        continue
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set held {}
    foreach source [split [string trim $sources] " "] {
        if {$source eq ""} continue
        if {![regexp {^net:(.+)$} $source -> name]} continue
        if {[dict exists $touched $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_nets $name] >= 0} {
            lappend drc_stuck $name
            continue
        }
        lappend held $name
    }
    if {![llength $held]} { lappend drc_stuck $sources }
    set free_nets [concat $free_nets $held]
}
close $channel
set free_nets [lsort -unique $free_nets]
puts "ECO: $drc_violations router violations left, [llength $free_nets] held nets in them: $free_nets"
if {$drc_violations && ![llength $drc_stuck]} {
    set channel [open $::env(RESULTS_DIR)/eco_free_nets.txt w]
    foreach name $free_nets { puts $channel $name }
    close $channel
}
set antenna_pins {}
if {$antenna_violations} {
    # The gate pins over the rule, for the next pass
    set pin ""
    set channel [open $::env(REPORTS_DIR)/eco_antennas.log r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
            set pin [list [string map {\\ ""} $inst_name] $pin_name]
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$pin eq ""} { error "ECO: antenna violation without a pin: $line" }
            lappend antenna_pins $pin
        }
    }
    close $channel
    set antenna_pins [lsort -unique $antenna_pins]
    set channel [open $::env(RESULTS_DIR)/eco_antenna_pins.txt w]
    foreach pin $antenna_pins { puts $channel $pin }
    close $channel
}
set failed 0
if {[llength $moved]} {
    puts "ECO FAIL: the router changed [llength $moved] nets that the ECO did not edit"
    set failed 1
}
if {$drc_violations} {
    puts "ECO FAIL: $drc_violations router violations left; held nets in them, for the next pass: $free_nets"
    if {[llength $drc_stuck]} { puts "ECO FAIL: violations that no held net explains: $drc_stuck" }
    set failed 1
}
if {$antenna_violations} {
    puts "ECO FAIL: $antenna_violations antenna violations on the routed nets, at [llength $antenna_pins] gate pins: $antenna_pins"
    set failed 1
}
if {$failed} { exit 1 }
