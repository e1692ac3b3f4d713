# Routed block at one corner with the sign-off extraction, for the handoff views and their check

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)

# The tree builder escapes the slash in the names it makes under a kept
# module, and the sign-off extraction writes them plain
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# Flat names hold "/", so the extraction's divider is "|"
proc read_extraction {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_extraction $::env(HANDOFF_SPEF)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The SDC asks for clock arrivals, and the timer then keeps every net's
# reduced model with the output loads in it. Reading the extraction again
# drops those models, so that the timing model can take the loads out.
read_extraction $::env(HANDOFF_SPEF)
