# Timing ECO on the routed database
# Setup and hold are repaired against the sign-off run's own extraction, and
# only the nets whose pins were added, resized or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(BGE_FLOW)/fastroute.tcl
source $::env(BGE_FLOW)/pre_grt.tcl

# Sign-off parasitics
read_spef -corner slow $::env(BGE_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(BGE_SPEF_DIR)/fast_1p32V_m40C.spef

puts "ECO start"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Cells before the edits
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The trunk nets lose their wide rule here. Incremental global route starts
# from scratch in this session and moves them, and the detailed router then
# left two of them partly routed with the rule on; read back, the routed
# variant's guides made every net move and left four open.
remove_fillers
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
global_route -start_incremental

# test_mode is held by case analysis, so no repair ever buffered it: its 124
# loads saw a 4.7 ns slew at the slow corner. Only that net is repaired here.
# New nets have no extracted parasitics in this session, so a general repair
# added 90 buffers whose nets the timing repair took for ideal, and setup fell
# to -1.37 ns once they were routed.
set held [get_nets -hierarchical *]
set_dont_touch $held
unset_dont_touch [get_nets test_mode]
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
unset_dont_touch $held

# Repairs
repair_timing -setup -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -setup_margin 0.05 -verbose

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

# Wires of every net with a new, resized or moved pin
set touched {}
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
puts "ECO: [dict size $touched] nets touched, $rewired wires removed (repair drops the wires of the nets it edits)"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
