# CI gate after global placement: constraints, macro legality and supplies
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "3_3_place_gp.odb"}]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/$stage_db

set failures 0
proc fail {message} {
    incr ::failures
    puts "CI FAIL: $message"
}

# The mode's constraints must read cleanly and leave no endpoint unconstrained
set sdc $::env(CI_SDC)
puts "== $sdc"
read_sdc $::env(BGE_ROOT)/constraints/$sdc
source $::env(BGE_ROOT)/flow/set_rc.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set count 0
foreach path_end [find_timing_paths -unconstrained -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![$path_end is_unconstrained]} continue
    incr count
    if {$count <= 20} { puts "  unconstrained: [get_full_name [get_property $path_end endpoint]]" }
}
if {$count} { fail "$sdc leaves $count endpoints unconstrained" }

# Macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid 5
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "$name origin ($x, $y) is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX}} { fail "$name has orientation [$inst getOrient]" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "== [llength $macros] macros checked"

# Supplies: every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_pins
            if {$open_pins <= 20} { puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
        }
    }
}
if {$open_pins} { fail "$open_pins supply pins unconnected" }
# Before detailed placement the cells are off their rails, so only the grid itself is traced
set grid_args [expr {[string match 3_3* $stage_db] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_args} message]} { fail "$net grid: $message" }
}

if {$failures} {
    puts "CI CHECKS FAIL ($failures)"
    exit 1
}
puts "CI CHECKS PASS"
