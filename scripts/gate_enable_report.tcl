# Enable timing of the regional clock gates on the sign-off extraction, one corner a session

set step $::env(GATE_STEP)
set report_dir $::env(GATE_REPORTS)
set regions {lane0 lane1 lane2 lane3 rls}
set corners {slow fast}

set failures {}
proc fail {message} {
    lappend ::failures $message
    if {$::step ne "table"} { puts "FAIL: $message" }
}

proc ns {value} {
    if {$value eq ""} { return - }
    return [format %.3f $value]
}

# Combined table from the two corners' rows
if {$step eq "table"} {
    set rows [dict create]
    foreach corner $corners {
        set path $report_dir/gate_enable_$corner.rows
        if {![file exists $path]} {
            fail "no rows for the $corner corner ($path)"
            continue
        }
        set channel [open $path]
        set complete 0
        foreach line [split [read $channel] \n] {
            if {$line eq ""} continue
            switch [lindex $line 0] {
                gate { dict set rows $corner [lindex $line 1] [lrange $line 2 end] }
                period -
                database -
                parasitics { dict set rows $corner [lindex $line 0] [lindex $line 1] }
                failure { fail "$corner corner: [lindex $line 1]" }
                complete { set complete 1 }
            }
        }
        close $channel
        if {!$complete} { fail "the $corner session did not run to its end" }
    }

    set out [open $report_dir/gate_enable.txt w]
    set title "Regional gate enables at the slow and fast corners, sign-off extraction, slacks and arrivals in ns"
    foreach channel [list stdout $out] { puts $channel $title }
    set header [format "%-6s %-36s %-24s %9s %9s %9s %9s %8s %8s %8s %8s" \
        region "launch flop" gate "setup_slow" "hold_slow" "setup_fast" "hold_fast" \
        "clk_slow" "clk_fast" "sub_slow" "sub_fast"]
    foreach channel [list stdout $out] { puts $channel $header }
    foreach region $regions {
        set launch -
        set gate -
        set setup {}
        set hold {}
        set arrival {}
        set subtree {}
        foreach corner $corners {
            if {![dict exists $rows $corner $region]} {
                fail "no $corner row for $region"
                lappend setup -; lappend hold -; lappend arrival -; lappend subtree -
                continue
            }
            lassign [dict get $rows $corner $region] gate launch setup_slack hold_slack gate_arrival subtree_delay
            lappend setup $setup_slack
            lappend hold $hold_slack
            lappend arrival $gate_arrival
            lappend subtree $subtree_delay
            foreach {label slack} [list setup $setup_slack hold $hold_slack] {
                if {![string is double -strict $slack]} { fail "$region has no $label slack at the $corner corner" }
            }
        }
        set line [format "%-6s %-36s %-24s %9s %9s %9s %9s %8s %8s %8s %8s" $region $launch $gate \
            [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $hold 1] \
            {*}$arrival {*}$subtree]
        foreach channel [list stdout $out] { puts $channel $line }
    }
    foreach corner $corners {
        foreach key {period database parasitics} {
            if {[dict exists $rows $corner $key]} {
                set line [format "%-5s %-10s %s" $corner $key [dict get $rows $corner $key]]
                foreach channel [list stdout $out] { puts $channel $line }
            }
        }
    }
    set verdict [expr {[llength $failures] ? "GATE ENABLES FAIL ([llength $failures])" : "GATE ENABLES PASS"}]
    foreach channel [list stdout $out] {
        foreach message $failures { puts $channel "FAIL: $message" }
        puts $channel $verdict
    }
    close $out
    exit [expr {[llength $failures] ? 1 : 0}]
}

# Views of the corner
# The kit has its fast SRAM views at -55 C only; they are the nearest to the
# cells' -40 C corner.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $step {
    slow {
        set cell_corner slow_1p08V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        puts "FAIL: GATE_STEP is slow, fast or table, not $step"
        exit 1
    }
}
set rows_path $report_dir/gate_enable_$step.rows
set text_path $report_dir/gate_enable_$step.txt
file delete $rows_path $text_path

# A session that cannot load its inputs leaves no rows, so the table fails too
proc stop {message} {
    set text [open $::text_path w]
    puts $text "FAIL: $message"
    puts $text "GATE ENABLES FAIL (1)"
    close $text
    puts "FAIL: $message"
    exit 1
}

read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib

set odb_path $::env(RESULTS_DIR)/6_final.odb
set spef_path $::env(BGE_SPEF_DIR)/$cell_corner.spef
foreach path [list $odb_path $spef_path] {
    if {![file readable $path]} { stop "cannot read $path" }
}
read_db $odb_path
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc

# Trial period
# Redefining the clock keeps its uncertainty and propagation. Only the
# enables' single-cycle core_clk paths are of interest here.
set period [format %.3f [get_property [get_clocks core_clk] period]]
set trial ""
if {[info exists ::env(BGE_CORE_PERIOD)] && $::env(BGE_CORE_PERIOD) ne ""} {
    set period [format %.3f $::env(BGE_CORE_PERIOD)]
    create_clock -name core_clk -period $period [get_ports core_clk]
    set trial " (trial period)"
}

if {[catch {read_spef $spef_path} message]} { stop "read_spef $spef_path: $message" }

# Drivers that the extraction left without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} { dict set unannotated $name 1 }
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    return ""
}

proc check_parasitics {region net} {
    if {[dict exists $::unannotated [driver_name $net]]} {
        fail "$region: net [$net getName] has no extracted parasitics"
    }
}

# Latest arrival of a rising clock edge at a pin, in ns
proc late_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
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

# Clock sinks below a gate's output, through the leaf tree's buffers and delay cells
proc subtree {gate} {
    set sinks {}
    set nets {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} continue
            lappend nets $net
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set pin_name "[$inst getName]/[[$load getMTerm] getName]"
                set pin [sta::find_pin $pin_name]
                if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
                    lappend sinks $pin_name
                } elseif {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]
                          || [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
                          || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return [list $sinks $nets]
}

# Enable path into one gate, max or min, as a dict; "" when there is none
# A later search frees the path ends of this one, so their figures are taken here.
proc enable_path {gate_name delay} {
    set ends [find_timing_paths -to [get_pins $gate_name/GATE] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} { return "" }
    set path_end [lindex $ends 0]
    if {[$path_end is_unconstrained] || ![$path_end is_check]} { return "" }
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set launch ""
    catch { set launch [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] }
    return [dict create \
        slack [get_property $path_end slack] \
        launch $launch \
        start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "" : [get_name $start_clock]}] \
        end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "" : [get_name $end_clock]}]]
}

# Timing of one gate's enable, or "" when the gate or its path is missing
proc gate_timing {region} {
    set block [ord::get_db_block]
    set gate_name [expr {$region eq "rls" ? "u_rls/u_gate/u_cell" : "u_$region/u_gate/u_cell"}]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        fail "$region: no gate $gate_name"
        return ""
    }
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
        fail "$region: $gate_name is a [[$gate getMaster] getName], not a clock gate"
        return ""
    }
    foreach pin {CLK GATE GCLK} {
        if {[[$gate findITerm $pin] getNet] eq "NULL"} {
            fail "$region: $gate_name/$pin is not connected"
            return ""
        }
    }

    # Enable paths
    set setup_end [enable_path $gate_name max]
    set hold_end [enable_path $gate_name min]
    if {$setup_end eq "" || $hold_end eq ""} {
        fail "$region: no constrained enable path into $gate_name/GATE"
        return ""
    }
    set launch [dict get $setup_end launch]
    if {$launch eq "" || [dict get $setup_end start_clock] ne "core_clk" || [dict get $setup_end end_clock] ne "core_clk"
        || [dict get $hold_end launch] ne $launch} {
        fail "$region: the enable of $gate_name is not launched by a core_clk flop"
        return ""
    }

    # Clock arrivals at the gate, the launch flop and the sinks below the gate
    set gate_arrival [late_arrival $gate_name/CLK]
    set launch_arrival ""
    foreach iterm [[$block findInst $launch] getITerms] {
        set pin [sta::find_pin "$launch/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
            set launch_arrival [late_arrival [get_full_name $pin]]
        }
    }
    lassign [subtree $gate] sinks nets
    set sink_arrivals {}
    foreach sink $sinks {
        set arrival [late_arrival $sink]
        if {$arrival ne ""} { lappend sink_arrivals $arrival }
    }
    if {$gate_arrival eq "" || ![llength $sink_arrivals]} {
        fail "$region: no clock arrival at $gate_name/CLK or below it"
        return ""
    }
    set subtree_delay [expr {[tcl::mathfunc::max {*}$sink_arrivals] - $gate_arrival}]

    # Parasitics on the enable, the gate's clock and its subtree
    check_parasitics $region [[$gate findITerm GATE] getNet]
    check_parasitics $region [[$gate findITerm CLK] getNet]
    foreach net $nets { check_parasitics $region $net }

    puts "\n== $region setup"
    report_checks -to $gate_name/GATE -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
    puts "\n== $region hold"
    report_checks -to $gate_name/GATE -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3

    return [list $gate_name $launch [dict get $setup_end slack] [dict get $hold_end slack] \
        $gate_arrival $subtree_delay $launch_arrival [llength $sinks]]
}

set results [dict create]
foreach region $regions {
    set timing [gate_timing $region]
    if {$timing ne ""} { dict set results $region $timing }
}

# Corner report and rows
set text [open $text_path w]
set rows [open $rows_path w]
puts $rows [list period "$period$trial"]
puts $rows [list database $odb_path]
puts $rows [list parasitics $spef_path]
set lines [list \
    "Regional gate enables at the $step corner ($cell_corner), core_clk $period ns$trial" \
    "database   $odb_path" \
    "parasitics $spef_path" \
    "Arrivals are the latest rising clock edge with the SDC's derates, in ns." \
    "" \
    [format "%-6s %-24s %-36s %8s %8s %8s %8s %8s %6s" region gate "launch flop" setup hold gate_clk subtree launch_clk sinks]]
foreach region $regions {
    if {![dict exists $results $region]} {
        lappend lines [format "%-6s %s" $region "not found"]
        continue
    }
    lassign [dict get $results $region] gate_name launch setup_slack hold_slack gate_arrival subtree_delay launch_arrival sink_count
    lappend lines [format "%-6s %-24s %-36s %8s %8s %8s %8s %8s %6d" $region $gate_name $launch \
        [ns $setup_slack] [ns $hold_slack] [ns $gate_arrival] [ns $subtree_delay] [ns $launch_arrival] $sink_count]
    puts $rows [list gate $region $gate_name $launch [ns $setup_slack] [ns $hold_slack] [ns $gate_arrival] [ns $subtree_delay]]
    foreach {label slack} [list setup $setup_slack hold $hold_slack] {
        if {$slack < 0} { fail [format "%s enable misses %s by %.3f ns" $region $label [expr {-$slack}]] }
    }
}
lappend lines ""
foreach message $failures {
    lappend lines "FAIL: $message"
    puts $rows [list failure $message]
}
lappend lines [expr {[llength $failures] ? "GATE ENABLES FAIL ([llength $failures])" : "GATE ENABLES PASS"}]
puts ""
foreach line $lines {
    puts $line
    puts $text $line
}
close $text
puts $rows complete
close $rows
exit [expr {[llength $failures] ? 1 : 0}]
