# Clock trim on the routed database, with the sign-off extraction
#
# Sourced by flow/eco.tcl with the sign-off SPEF and the flow's SDC loaded,
# before its other edits. The tree stage balances the planned trees on
# placement estimates, whose error at a single sink reached 0.07 ns once
# routed (release-1.5: core_clk skew 0.593 ns at the tree stage, 0.663 ns on
# the sign-off extraction, its latest sink a flop alone on an ungated leaf,
# 0.057 ns after the next). Here the trees' buffers are resized, one at a
# time, while the extraction puts the clock sinks beyond these goals:
#   - the skew over every core_clk and cfg_clk sink (flop and SRAM clock
#     pins) at most trim_skew, against the specification's 0.6 ns;
#   - the latest core_clk sink at most trim_insertion: scan_clk reaches the
#     same sinks through the clock muxes' test inputs about 0.08 ns later
#     (release-1.5: 2.708 against 2.632 ns), against 2.7 ns for both.
# Each step tries every buffer on the clock path of the latest and of the
# earliest sink, one size up and one size down within its level's list, and
# keeps the one change that lowers the excess most. Only the planned trees'
# buffers and their regions' root delay cells are resized; the trunk, the
# regional gates, the root drivers and the clock muxes stay. An SRAM keeps
# trim_sram_lead on the earliest flop that captures its DOUT, as the clock
# report asks. Resized cells are legalized and their nets routed again by
# the ECO with its other edits.
#
# Goals in ns, at the slow corner
set ::trim_skew 0.54
set ::trim_insertion 2.60
set ::trim_sram_lead 0.05
set ::trim_steps 40

namespace eval bge_trim {
    # Sizes a trim may give, by the cell's place in the plan (flow/clock_tree.tcl)
    variable level_cells {
        delay {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_8}
        sram {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        leaf {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
        mid {sg13g2_buf_8 sg13g2_buf_16}
    }
    variable roots {core_gate_0_drive core_gate_1_drive core_gate_2_drive core_gate_3_drive
        core_gate_rls_drive core_ungated_tap cfg_root}

    # The size list of a tree cell, or "" for a cell that the trim keeps
    proc cells_of {inst} {
        variable level_cells
        variable roots
        set name [$inst getName]
        foreach root $roots {
            if {![string match ${root}_* $name]} continue
            set rest [string range $name [string length $root] end]
            switch -glob $rest {
                _delay* { return [dict get $level_cells delay] }
                _sram_top* -
                _sram_mid* -
                _sram_leaf* { return [dict get $level_cells sram] }
                _leaf_* { return [dict get $level_cells leaf] }
                _mid_* { return [dict get $level_cells mid] }
                default { return "" }
            }
        }
        return ""
    }

    proc arrival {pin} {
        set vertex [lindex [$pin vertices] 0]
        set latest ""
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set value [expr {[[$paths next] arrival] * 1e9}]
            if {$latest eq "" || $value > $latest} { set latest $value }
        }
        $paths finish
        return $latest
    }

    # The cell that drives an instance pin's net, or ""
    proc driver_of {iterm} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { return [$candidate getInst] }
        }
        return ""
    }

    # Cells on a sink's clock path, from the sink up, to the first that is
    # neither a buffer nor a delay cell; and the clock port reached
    proc path_of {iterm} {
        set cells {}
        for {set depth 0} {$depth < 64} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} { return [list $cells ""] }
            foreach bterm [$net getBTerms] { return [list $cells [$bterm getName]] }
            set inst [driver_of $iterm]
            if {$inst eq ""} { return [list $cells ""] }
            lappend cells $inst
            switch -glob [[$inst getMaster] getName] {
                sg13g2_slgcp_* -
                sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
                sg13g2_mux2_* { set iterm [$inst findITerm A0] }
                sg13g2_dlygate* -
                sg13g2_buf_* { set iterm [$inst findITerm A] }
                default { return [list $cells ""] }
            }
        }
        return [list $cells ""]
    }

    # Flops reached from an SRAM port's DOUT pins through a few levels of logic
    proc capture_pins {outputs} {
        set pins [dict create]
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
                        dict set pins [$cell getName] [sta::find_pin "[$cell getName]/CLK"]
                    } elseif {![$master isBlock]} {
                        foreach pin [$cell getITerms] {
                            if {[$pin isOutputSignal]} { lappend next $pin }
                        }
                    }
                }
            }
            set front $next
        }
        return [dict values $pins]
    }

    # Sinks: {STA pin, db iterm, port}; SRAM leads: {SRAM pin, capture pins}
    proc collect {} {
        variable sinks {}
        variable leads {}
        variable paths [dict create]
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set pins {}
            if {[string match sg13g2_*dfrbp* [$master getName]]} {
                set pins CLK
            } elseif {[$master isBlock]} {
                foreach mterm [$master getMTerms] {
                    set name [$mterm getName]
                    if {[string match *_CLK $name] && ![string match *BIST* $name]} { lappend pins $name }
                }
            }
            foreach name $pins {
                set iterm [$inst findITerm $name]
                lassign [path_of $iterm] cells port
                if {$port ni {core_clk cfg_clk}} continue
                set pin [sta::find_pin "[$inst getName]/$name"]
                lappend sinks [list $pin $port]
                dict set paths $pin $cells
                if {[$master isBlock]} {
                    set prefix [string range $name 0 [expr {[string first _CLK $name] - 1}]]
                    set outputs {}
                    foreach output [$inst getITerms] {
                        if {[string match ${prefix}_DOUT* [[$output getMTerm] getName]]} { lappend outputs $output }
                    }
                    set captures [capture_pins $outputs]
                    if {[llength $captures]} { lappend leads [list $pin $captures] }
                }
            }
        }
        if {![llength $sinks]} { error "Clock trim: no clock sinks traced to core_clk or cfg_clk" }
    }

    # {excess, latest pin, earliest pin, latest core arrival, skew, least SRAM lead}
    proc measure {} {
        variable sinks
        variable leads
        set high ""; set low ""; set core_high ""
        set high_pin ""; set low_pin ""
        # The path iterators read arrivals as they stand: bring them up to date
        sta::worst_slack_cmd max
        foreach sink $sinks {
            lassign $sink pin port
            set value [arrival $pin]
            if {$value eq ""} { error "Clock trim: no clock arrival at [get_full_name $pin]" }
            if {$high eq "" || $value > $high} { set high $value; set high_pin $pin }
            if {$low eq "" || $value < $low} { set low $value; set low_pin $pin }
            if {$port eq "core_clk" && ($core_high eq "" || $value > $core_high)} { set core_high $value }
        }
        set least_lead ""
        foreach lead $leads {
            lassign $lead pin captures
            set sram [arrival $pin]
            foreach capture $captures {
                set value [expr {[arrival $capture] - $sram}]
                if {$least_lead eq "" || $value < $least_lead} { set least_lead $value }
            }
        }
        set skew [expr {$high - $low}]
        # A resize that leaves a pin over its slew or capacitance limit is not taken
        set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        variable electrical_start
        set excess [expr {max(0.0, $skew - $::trim_skew) + max(0.0, $core_high - $::trim_insertion)}]
        if {$least_lead ne "" && $least_lead < $::trim_sram_lead} {
            set excess [expr {$excess + 10.0 * ($::trim_sram_lead - $least_lead)}]
        }
        if {[info exists electrical_start] && $electrical > $electrical_start} {
            set excess [expr {$excess + 1.0}]
        }
        return [list $excess $high_pin $low_pin $core_high $skew $least_lead $electrical]
    }

    proc swap {inst cell} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
    }

    proc run {} {
        variable paths
        variable electrical_start
        set block [ord::get_db_block]
        collect
        set state [measure]
        lassign $state excess high_pin low_pin core_high skew least_lead electrical_start
        puts [format "Clock trim: start: latest core_clk sink %.3f ns, skew %.3f ns, least SRAM lead %.3f ns, %d slew or capacitance violations, excess %.3f" \
                  $core_high $skew $least_lead $electrical_start $excess]
        set resized {}
        for {set step 1} {$step <= $::trim_steps && $excess > 0.0} {incr step} {
            # Every cell on the two extreme paths, each way by one size
            set trials {}
            foreach pin [list $high_pin $low_pin] {
                foreach inst [dict get $paths $pin] {
                    set cells [cells_of $inst]
                    if {![llength $cells]} continue
                    set index [lsearch -exact $cells [[$inst getMaster] getName]]
                    if {$index < 0} continue
                    foreach next [list [expr {$index - 1}] [expr {$index + 1}]] {
                        if {$next < 0 || $next >= [llength $cells]} continue
                        lappend trials [list [$inst getName] [lindex $cells $index] [lindex $cells $next]]
                    }
                }
            }
            set best ""
            set best_state ""
            # By name, so that the order and the choice repeat from run to run
            foreach trial [lsort -unique $trials] {
                lassign $trial name from to
                set inst [$block findInst $name]
                swap $inst $to
                set trial_state [measure]
                swap $inst $from
                # The lowest excess; between equal ones, the lowest skew
                if {[lindex $trial_state 0] < $excess - 0.001 &&
                    ($best eq "" || [lindex $trial_state 0] < [lindex $best_state 0] - 1e-6 ||
                     ([lindex $trial_state 0] < [lindex $best_state 0] + 1e-6 && [lindex $trial_state 4] < [lindex $best_state 4] - 1e-6))} {
                    set best $trial
                    set best_state $trial_state
                }
            }
            if {$best eq ""} {
                puts [format "Clock trim: step %d: no resize lowers the excess of %.3f" $step $excess]
                break
            }
            lassign $best name from to
            set inst [$block findInst $name]
            swap $inst $to
            lappend resized [list $name $from $to]
            set state [measure]
            lassign $state excess high_pin low_pin core_high skew least_lead
            puts [format "Clock trim: step %d: %s %s to %s; latest core_clk sink %.3f ns, skew %.3f ns, least SRAM lead %.3f ns, excess %.3f" \
                      $step [$inst getName] $from $to $core_high $skew $least_lead $excess]
        }
        puts [format "Clock trim: %d cells resized; latest core_clk sink %.3f ns (goal %.2f), skew %.3f ns (goal %.2f), latest %s, earliest %s" \
                  [llength $resized] $core_high $::trim_insertion $skew $::trim_skew \
                  [get_full_name $high_pin] [get_full_name $low_pin]]
        return $resized
    }
}
