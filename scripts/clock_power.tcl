# Clock network power at the typical corner from the flow's timer: every cell
# with a clock on an output, with its output net. Clock nets toggle every
# cycle, so no workload is read; a regional gate counts as open.
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "4_cts.odb"}]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(RESULTS_DIR)/$stage_db
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc
if {[info exists ::env(BGE_SPEF)] && $::env(BGE_SPEF) ne ""} {
    # The extraction names hierarchy with its own divider; the flat names hold '/'
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BGE_SPEF)] 1]
    read_spef $::env(BGE_SPEF)
    sta::set_path_divider /
    set parasitics "extracted ([file tail $::env(BGE_SPEF)])"
} else {
    set ::env(BGE_RC_CORNER) typ
    source $::env(BGE_ROOT)/flow/set_rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "Clock power: $stage_db, corner typ, $parasitics"

# The timer propagates activity through the clock muxes and regional gates
# as through logic, from select and enable inputs at its default activity.
# Each clock mux output runs at its clock's rate and each gate counts as open.
set marked 0
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match sg13g2_mux2_* $cell] && ![string match sg13g2_*lgcp_* $cell]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set period [get_property [lindex $clocks 0] period]
    set_power_activity -pins $pin -density [expr {2.0 / $period}] -duty 0.5
    incr marked
}
if {$marked != 7} { puts "FAIL: expected two clock muxes and five gates, marked $marked"; exit 1 }

set cells [dict create]
set total {0.0 0.0 0.0}
set count 0
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {![llength [get_property $pin clocks]]} continue
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[info exists seen($name)]} continue
    set seen($name) 1
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    set cell [get_property $inst ref_name]
    if {![dict exists $cells $cell]} { dict set cells $cell {0 0.0 0.0} }
    lassign [dict get $cells $cell] n cell_internal cell_switching
    dict set cells $cell [list [incr n] [expr {$cell_internal + $internal}] [expr {$cell_switching + $switching}]]
    lset total 0 [expr {[lindex $total 0] + $internal}]
    lset total 1 [expr {[lindex $total 1] + $switching}]
    lset total 2 [expr {[lindex $total 2] + $leakage}]
    incr count
}
if {!$count} { puts "FAIL: no clock network cells found"; exit 1 }
puts [format "%-24s %6s %12s %12s" cell cells internal_mw switching_mw]
foreach cell [lsort [dict keys $cells]] {
    lassign [dict get $cells $cell] n internal switching
    puts [format "%-24s %6d %12.3f %12.3f" $cell $n [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
}
lassign $total internal switching leakage
puts [format "clock network power %.2f mW (internal %.2f, switching %.2f, leakage %.3f) over %d cells" \
    [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $count]
