# LEF abstract and netlists of the routed block

read_db $::env(HANDOFF_ODB)

# Same names as in the sign-off extraction
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Fill and other cells without a signal pin stay out of both netlists
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
puts "Left out of the netlists: $physical"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_SUPPLY_NETLIST)
