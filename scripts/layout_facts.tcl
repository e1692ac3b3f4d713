# Facts of a placed database for scripts/check_floorplan.py, one per line
read_db $::env(FACTS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(FACTS_OUT) w]

proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# Instances: macros in full, standard cells as area and position
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    } elseif {[$master getType] eq "CORE"} {
        puts $out "cell [$master getName] [$inst getPlacementStatus] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}

# Ports: place and layer
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
    }
}

# Port behind a pin, through buffers, and for clocks through gates and muxes
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* -
            sg13g2_lgcp_* { set iterm [$inst findITerm CLK] }
            sg13g2_mux2_* { set iterm [$inst findITerm A0] }
            default { set iterm [$inst findITerm A] }
        }
        if {$iterm eq "NULL"} { return none }
    }
    return none
}

# Scan inputs and scan_out ports that a net reaches through buffers
# Placement repair splits heavily loaded Q nets, scan links among them, with
# buffers, and hold repair adds delay cells, so the trace passes through both.
proc scan_loads {net} {
    set inputs {}
    set ports {}
    set pending [list $net]
    set visited 0
    while {[llength $pending] > 0 && [incr visited] < 10000} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend inputs $iterm
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
    if {[llength $pending] > 0} { error "buffer tree behind [$net getName] too large to trace" }
    return [list $inputs $ports]
}

# Scan chains, traced from each scan_in to the next SCD pin
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set chain [$bterm getName]
    set net [$bterm getNet]
    set seen 0
    while {$net ne "NULL" && $seen < 100000} {
        lassign [scan_loads $net] inputs ports
        if {[llength $inputs] + [llength $ports] > 1} {
            puts $out "chain_fork $chain [$net getName] [llength $inputs] [llength $ports]"
            break
        }
        set net "NULL"
        foreach iterm $inputs {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            set centre "[um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
            puts $out "chain $chain [$inst getName] [[$inst getMaster] getName] [clock_root [$inst findITerm CLK]] $centre"
            set net [[$inst findITerm Q] getNet]
        }
        foreach port $ports { puts $out "chain_end $chain $port" }
        incr seen
    }
}

# Flops that no chain reaches, and supply wiring by layer
# A flop is tied when its clock, reset and scan enable come from tie-low cells
proc tied_low {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [expr {[[[$other getInst] getMaster] getName] eq "sg13g2_tielo"}] }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
        set scd [$inst findITerm SCD]
        set on_chain [expr {$scd ne "NULL" && [$scd getNet] ne "NULL"}]
        set from_pin [clock_root [$inst findITerm D]]
        set tied [expr {[tied_low [$inst findITerm CLK]] && [tied_low [$inst findITerm RESET_B]] && [tied_low [$inst findITerm SCE]]}]
        puts $out "flop [$inst getName] [[$inst getMaster] getName] $on_chain $from_pin $tied"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            puts $out "supply [$net getName] [[$wire getTechLayer] getName]"
        }
    }
}
close $out
