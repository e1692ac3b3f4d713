# Placed instances by unit, for the layout picture: openroad -exit scripts/layout_dump.tcl
# with BGE_ODB and BGE_DUMP set; BGE_SPARES_USED may name a table of spare
# cells in use (spare, cell, ... as the spares stage writes them)
read_db $::env(BGE_ODB)
array set spare_used {}
if {[info exists ::env(BGE_SPARES_USED)]} {
    set channel [open $::env(BGE_SPARES_USED) r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[string match "#*" $line] || [lindex $fields 1] eq "-"} continue
        set spare_used([lindex $fields 0]) 1
    }
    close $channel
}
set block [ord::get_db_block]
set units {u_lane0 u_lane1 u_lane2 u_lane3 u_rls u_regs u_slot_tracker}
set out [open $::env(BGE_DUMP) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match "*TAP*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set kind other
    if {[$master isBlock]} {
        set kind macro
    } elseif {[info exists spare_used($name)]} {
        set kind spare_used
    } elseif {[string match "spare_*" $name]} {
        set kind spare
    } elseif {[regexp {_(leaf|mid|top\d*|sram_leaf|sram_mid|sram_top\d*)(_\d+)?$} $name]} {
        # Buffers of release 1.5's planned clock trees
        set kind clock
    } else {
        foreach unit $units {
            if {[string match "${unit}/*" $name] || [string match "${unit}.*" $name]} {
                set kind $unit
                break
            }
        }
    }
    set box [$inst getBBox]
    puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
