# Wire and via parasitics for estimates, matched to the sign-off extraction
#
# The platform's setRC.tcl gives the via layers 2 ohms a cut. The sign-off
# extraction takes the cut resistances from the kit's technology LEF (20 ohms
# for Via1 to Via4, 4 for TopVia1, 2.2 for TopVia2) and scales the extracted
# capacitance by 1.12 at the slow corner (max RC) and 0.88 at the fast corner
# (min RC). The layer values below are the platform's correlation figures,
# scaled the same way, so that repair before routing sees the delays that
# sign-off reads after it. On route-4 the platform's values put the worst
# setup path at -0.746 ns where sign-off read -1.358 ns.

set ::bge_layer_rc {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
}
# Ohms a cut, in the Liberty's kilohms
set ::bge_via_rc {
    Via1 20.0E-3
    Via2 20.0E-3
    Via3 20.0E-3
    Via4 20.0E-3
    TopVia1 4.0E-3
    TopVia2 2.2E-3
}
set ::bge_signal_rc {2.07259E-03 1.73072E-04}
# Clock nets take Metal4 and Metal5 only (the global route's clock layers),
# so their estimate is Metal4's. The platform's clock figure of 2.49 ohms a
# micron put a 1.2 mm spine at 0.9 ns, against about 0.1 ns once routed.
set ::bge_clock_rc {6.31424E-04 1.66454E-04}

# Capacitance scale by corner; a session with one corner gets the slow scale
proc bge_rc_scale {corner} {
    switch -glob -- $corner {
        *fast* { return 0.88 }
        *typ* { return 1.0 }
        default { return 1.12 }
    }
}

proc bge_set_rc {corner_args scale} {
    foreach {layer res cap} $::bge_layer_rc {
        set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
    }
    foreach {via res} $::bge_via_rc {
        set_layer_rc -via $via -resistance $res {*}$corner_args
    }
    lassign $::bge_signal_rc res cap
    set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
    lassign $::bge_clock_rc res cap
    set_wire_rc -clock -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
}

set bge_corners {}
foreach corner [sta::scenes] { lappend bge_corners $corner }
if {[llength $bge_corners] > 1} {
    foreach corner $bge_corners {
        bge_set_rc [list -corner $corner] [bge_rc_scale $corner]
    }
} else {
    # A one-corner session names its corner in BGE_RC_CORNER, else it is slow
    set corner [expr {[info exists ::env(BGE_RC_CORNER)] ? $::env(BGE_RC_CORNER) : "slow"}]
    bge_set_rc {} [bge_rc_scale $corner]
}
puts "Parasitics: sign-off cut resistances, capacitance scaled for corners $bge_corners"
