# Stages of the latest clock path of each clock, as launched, for the clock plan's budget

set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "6_final.odb"}]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/$stage_db
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc
if {[info exists ::env(BGE_SPEF)] && $::env(BGE_SPEF) ne ""} {
    read_spef $::env(BGE_SPEF)
    puts "Clock stages: $stage_db, slow corner, extracted ([file tail $::env(BGE_SPEF)])"
} else {
    set ::env(BGE_RC_CORNER) slow
    source $::env(BGE_ROOT)/flow/set_rc.tcl
    estimate_parasitics -placement
    puts "Clock stages: $stage_db, slow corner, placement estimates"
}
sta::worst_slack_cmd max

# Latest clock pin of each clock, flops and SRAMs alike
foreach clock {core_clk cfg_clk} {
    set latest ""
    set latest_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set arrival [expr {[[$paths next] arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
                set latest_pin $pin
            }
        }
        $paths finish
    }
    if {$latest_pin eq ""} { error "no clock pin found for $clock" }
    puts [format "\n%s latest clock pin %s at %.3f ns" $clock [get_full_name $latest_pin] $latest]
    set inst [get_cells -of_objects $latest_pin]
    report_checks -from $inst -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
}


# Latest clock pin below each region root, found by walking the tree's
# buffers in the database, for the stages of a gated path
proc clock_pins_below {inst} {
    set pins {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            set output [$cell findITerm X]
            if {$output eq "NULL"} { set output [$cell findITerm GCLK] }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock] || [string match sg13g2_*dfrbp* [[$load getMaster] getName]]} {
                    lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
                } else {
                    lappend next $load
                }
            }
        }
        set frontier $next
    }
    return $pins
}
set block [ord::get_db_block]
foreach root {core_gate_0_drive core_gate_1_drive core_gate_2_drive core_gate_3_drive core_gate_rls_drive core_ungated_tap cfg_root} {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} { error "no region root $root" }
    set latest ""
    set latest_pin ""
    foreach name [clock_pins_below $inst] {
        set pin [sta::find_pin $name]
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set arrival [expr {[[$paths next] arrival] * 1e9}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
                set latest_pin $name
            }
        }
        $paths finish
    }
    if {$latest_pin eq ""} { error "no clock pin below $root" }
    puts [format "\n%s latest clock pin %s at %.3f ns" $root $latest_pin $latest]
    if {[info exists ::env(BGE_REGION_PATHS)]} {
        set cell [get_cells -of_objects [get_pins $latest_pin]]
        report_checks -from $cell -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 3
    }
}
