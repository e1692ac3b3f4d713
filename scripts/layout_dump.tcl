# Placed instances by unit, for the layout picture: openroad -exit scripts/layout_dump.tcl
# with BGE_ODB and BGE_DUMP set
read_db $::env(BGE_ODB)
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
    } elseif {[string match "spare_*" $name]} {
        set kind spare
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
