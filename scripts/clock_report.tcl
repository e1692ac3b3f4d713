# Clock latency and skew by region on the built tree, slow corner, with the SDC's derates

# Targets
set max_insertion 2.7
set max_skew 0.6
set max_gate_spread 0.15
set min_gated_share 0.90
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "4_cts.odb"}]

# In shift mode both clock muxes pass scan_clk, and only its insertion is a target
set mode [expr {[info exists ::env(BGE_MODE)] ? $::env(BGE_MODE) : "func"}]
switch $mode {
    func { set mux_input A0 }
    shift { set mux_input A1 }
    default { error "unknown mode $mode" }
}

# Insertion is judged at the slow corner; skew at both
set corner [expr {[info exists ::env(BGE_CORNER)] ? $::env(BGE_CORNER) : "slow"}]
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_${sram_corner}.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_${sram_corner}.lib
read_db $::env(RESULTS_DIR)/$stage_db
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_${mode}.sdc

# The sign-off extraction where it is given, else placement estimates
if {[info exists ::env(BGE_SPEF)] && $::env(BGE_SPEF) ne ""} {
    read_spef $::env(BGE_SPEF)
    set parasitics "extracted ([file tail $::env(BGE_SPEF)])"
} elseif {[info exists ::env(BGE_PARASITICS)] && $::env(BGE_PARASITICS) eq "global_routing"} {
    set ::env(BGE_RC_CORNER) $corner
    source $::env(BGE_ROOT)/flow/set_rc.tcl
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} else {
    set ::env(BGE_RC_CORNER) $corner
    source $::env(BGE_ROOT)/flow/set_rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "Clock report: $stage_db, mode $mode, corner $corner, $parasitics"
sta::worst_slack_cmd max

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Latest arrival of a rising clock edge at a pin, in ns
proc late_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [expr {[[$paths next] arrival] * 1e9}]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
    return $latest
}

# Walk a clock pin's net back to its port, noting the regional gate on the way
proc trace_clock {iterm} {
    set gate ""
    set mux ""
    set buffers 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return [list "" $gate $buffers $mux] }
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gate $buffers $mux] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return [list "" $gate $buffers $mux] }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* -
            sg13g2_lgcp_* {
                if {$gate eq ""} { set gate [$inst getName] }
                set iterm [$inst findITerm CLK]
            }
            sg13g2_mux2_* {
                set mux [$inst getName]
                set iterm [$inst findITerm $::mux_input]
            }
            sg13g2_inv_* -
            sg13g2_dlygate* -
            sg13g2_buf_* {
                incr buffers
                set iterm [$inst findITerm A]
            }
            default { return [list "" $gate $buffers $mux] }
        }
    }
    return [list "" $gate $buffers $mux]
}

# Sinks: flop clock pins and SRAM clock pins
set block [ord::get_db_block]
set sinks {}
set tree_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_*dfrbp* $name]} {
        set pins {CLK}
        set kind flop
    } elseif {[$master isBlock]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[string match *_CLK [$mterm getName]] && ![string match *BIST* [$mterm getName]]} { lappend pins [$mterm getName] }
        }
        set kind sram
    } else {
        continue
    }
    foreach pin $pins {
        lassign [trace_clock [$inst findITerm $pin]] root gate buffers mux
        if {$root eq ""} continue
        set tree_buffers [expr {max($tree_buffers, $buffers)}]
        set domain $root
        if {$mode eq "shift"} { set domain [expr {[string match *core* $mux] ? "core_clk" : "cfg_clk"}] }
        if {$gate ne ""} {
            set region [lindex [split $gate /] 0]
        } elseif {$domain eq "core_clk"} {
            set region ungated
        } else {
            set region cfg
        }
        lappend sinks [list "[$inst getName]/$pin" $root $region $kind $domain]
    }
}
if {![llength $sinks]} { fail "no clock sinks traced to a clock port" }
if {$tree_buffers == 0} { fail "no clock buffers between the ports and the sinks: the tree is not built" }

# Latency of every sink
set latency [dict create]
set all_scan {}
foreach sink $sinks {
    lassign $sink pin root region kind domain
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
        fail "no clock arrival at $pin"
        continue
    }
    if {$mode eq "shift"} {
        if {$root ne "scan_clk"} { fail "$pin traced to $root in shift mode" }
        lappend all_scan $arrival
    }
    dict lappend latency $region [list $arrival $kind $domain $pin]
}

# Trunk latency: the arrival at the region's gate or root driver input
proc region_entry {region} {
    switch -glob $region {
        u_* { set pin "$region/u_gate/u_cell/CLK" }
        ungated { set pin core_ungated_tap/A }
        cfg { set pin cfg_root/A }
        default { return "" }
    }
    if {[sta::find_pin $pin] eq "NULL" || [sta::find_pin $pin] eq ""} { return "" }
    return [late_arrival $pin]
}

puts [format "\n%-12s %7s %6s %5s %9s %9s %9s %9s %9s %7s %9s %9s" region sinks flops srams flop_min flop_max skew_ns sram_min sram_max trunk leaf_min leaf_max]
set all_core {}
set all_cfg {}
set gated_flops 0
set core_flops 0
dict for {region entries} $latency {
    set times {}
    set flop_times {}
    set sram_times {}
    foreach entry $entries {
        lassign $entry arrival kind domain pin
        lappend times $arrival
        lappend ${kind}_times $arrival
        if {$domain eq "core_clk"} {
            lappend all_core $arrival
            if {$kind eq "flop"} {
                incr core_flops
                if {$region ne "ungated"} { incr gated_flops }
            }
        } else {
            lappend all_cfg $arrival
        }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set flop_range [list - -]
    if {[llength $flop_times]} {
        set flop_range [list [format %.3f [tcl::mathfunc::min {*}$flop_times]] [format %.3f [tcl::mathfunc::max {*}$flop_times]]]
    }
    set sram_range [list - -]
    if {[llength $sram_times]} {
        set sram_range [list [format %.3f [tcl::mathfunc::min {*}$sram_times]] [format %.3f [tcl::mathfunc::max {*}$sram_times]]]
    }
    set trunk [region_entry $region]
    set leaf [list - -]
    if {$trunk ne ""} {
        set leaf [list [format %.3f [expr {$low - $trunk}]] [format %.3f [expr {$high - $trunk}]]]
        set trunk [format %.3f $trunk]
    } else {
        set trunk -
    }
    puts [format "%-12s %7d %6d %5d %9s %9s %9.3f %9s %9s %7s %9s %9s" $region [llength $entries] [llength $flop_times] [llength $sram_times] \
        {*}$flop_range [expr {$high - $low}] {*}$sram_range $trunk {*}$leaf]
}

# Regional gate inputs
puts "\nRegional gate clock inputs:"
set gate_times {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set arrival [late_arrival "[$inst getName]/CLK"]
    lappend gate_times $arrival
    puts [format "  %-40s %9.3f" [$inst getName] $arrival]
}

# SRAM clock pins against the flops that capture their DOUT
# Flops reached from the given output pins through a few levels of logic
proc capture_flops {outputs} {
    set flops [dict create]
    set front $outputs
    for {set level 0} {$level < 6 && [llength $front]} {incr level} {
        set next {}
        foreach output $front {
            set net [$output getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[string match sg13g2_*dfrbp* [$master getName]]} {
                    dict set flops [$cell getName] $cell
                } elseif {![$master isBlock]} {
                    foreach pin [$cell getITerms] {
                        if {[$pin isOutputSignal]} { lappend next $pin }
                    }
                }
            }
        }
        set front $next
    }
    return [dict values $flops]
}

puts "\nSRAM clock pins against their DOUT capture flops:"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *_CLK $pin] || [string match *BIST* $pin] || [$iterm getNet] eq "NULL"} continue
        set port [string range $pin 0 [expr {[string first _CLK $pin] - 1}]]
        set sram_arrival [late_arrival "[$inst getName]/$pin"]
        set outputs {}
        foreach output [$inst getITerms] {
            if {[string match ${port}_DOUT* [[$output getMTerm] getName]]} { lappend outputs $output }
        }
        set earliest ""
        foreach flop [capture_flops $outputs] {
            set arrival [late_arrival "[$flop getName]/CLK"]
            if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
        }
        if {$sram_arrival eq ""} {
            fail "no clock arrival at [$inst getName]/$pin"
            continue
        }
        if {$earliest eq ""} {
            puts [format "  %-40s %-6s %9.3f, DOUT not read" [$inst getName] $pin $sram_arrival]
            continue
        }
        puts [format "  %-40s %-6s %9.3f, earliest capture %9.3f, lead %6.3f" [$inst getName] $pin $sram_arrival $earliest [expr {$earliest - $sram_arrival}]]
        if {$mode eq "func" && $sram_arrival > $earliest} {
            fail [format "%s/%s clocked %.3f ns after a flop that captures its DOUT" [$inst getName] $pin [expr {$sram_arrival - $earliest}]]
        }
    }
}

# Targets
puts ""
if {$mode eq "shift"} {
    if {![llength $all_scan]} {
        fail "no scan_clk sinks"
    } else {
        set high [tcl::mathfunc::max {*}$all_scan]
        set low [tcl::mathfunc::min {*}$all_scan]
        puts [format "scan_clk insertion %.3f ns (target %.2f), skew %.3f ns over %d sinks" $high $max_insertion [expr {$high - $low}] [llength $all_scan]]
        if {$corner eq "slow" && $high > $max_insertion} { fail [format "scan_clk insertion %.3f ns over %.2f ns" $high $max_insertion] }
    }
    if {[llength $failures]} {
        puts "CLOCK REPORT FAIL ([llength $failures])"
        exit 1
    }
    puts "CLOCK REPORT PASS"
    exit 0
}
foreach {label times} [list core_clk $all_core cfg_clk $all_cfg] {
    if {![llength $times]} { fail "no $label sinks"; continue }
    set high [tcl::mathfunc::max {*}$times]
    set low [tcl::mathfunc::min {*}$times]
    puts [format "%-8s insertion %.3f ns (target %.2f), skew %.3f ns" $label $high $max_insertion [expr {$high - $low}]]
    if {$corner eq "slow" && $high > $max_insertion} { fail [format "%s insertion %.3f ns over %.2f ns" $label $high $max_insertion] }
}
if {[llength $all_core]} {
    set skew [expr {[tcl::mathfunc::max {*}$all_core] - [tcl::mathfunc::min {*}$all_core]}]
    if {$skew > $max_skew} { fail [format "core_clk skew %.3f ns over %.2f ns" $skew $max_skew] }
}
if {[llength $all_core] && [llength $all_cfg]} {
    set both [concat $all_core $all_cfg]
    set skew [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}]
    puts [format "core and cfg together: skew %.3f ns" $skew]
    if {$skew > $max_skew} { fail [format "core-cfg skew %.3f ns over %.2f ns" $skew $max_skew] }
}
if {[llength $gate_times] != 5} { fail "[llength $gate_times] regional gates, expected 5" }
if {[llength $gate_times]} {
    set spread [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}]
    puts [format "gate inputs spread %.3f ns (target %.2f)" $spread $max_gate_spread]
    if {$spread > $max_gate_spread} { fail [format "gate inputs spread %.3f ns over %.2f ns" $spread $max_gate_spread] }
}
if {$core_flops} {
    set share [expr {double($gated_flops) / $core_flops}]
    puts [format "core_clk flops behind the regional gates: %d of %d (%.1f%%, target %.0f%%)" $gated_flops $core_flops [expr {100 * $share}] [expr {100 * $min_gated_share}]]
    if {$share < $min_gated_share} { fail [format "gated share %.1f%% under %.0f%%" [expr {100 * $share}] [expr {100 * $min_gated_share}]] }
}

if {[llength $failures]} {
    puts "CLOCK REPORT FAIL ([llength $failures])"
    exit 1
}
puts "CLOCK REPORT PASS"
