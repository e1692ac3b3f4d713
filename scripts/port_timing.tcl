# Worst slack at every port, from the flat layout or from its Liberty abstract in a wrapper

if {$::env(PORT_TIMING_SOURCE) eq "flat"} {
    source $::env(BGE_ROOT)/flow/handoff_load.tcl
} else {
    read_liberty $::env(PORT_TIMING_LIBERTY)
    read_verilog $::env(PORT_TIMING_WRAPPER)
    link_design $::env(PORT_TIMING_TOP)
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
}

# The abstract is written without derates, and the chip applies its own
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

set out [open $::env(PORT_TIMING_OUT) w]

proc worst_slack {args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Inputs: setup and hold against the capturing clock
foreach port [get_ports -filter "direction==input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            set slack [worst_slack -${edge}_from $port -path_delay $delay]
            if {$slack ne ""} { puts $out [format "%s\t%s\t%s\t%.4f" $check $name $edge $slack] }
        }
    }
}

# Outputs: the latest clock-to-output against the output budget
foreach port [get_ports -filter "direction==output" *] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set slack [worst_slack -${edge}_to $port -path_delay max]
        if {$slack ne ""} { puts $out [format "output\t%s\t%s\t%.4f" $name $edge $slack] }
    }
}

# Clock insertion from the port to every register clock pin
if {$::env(PORT_TIMING_SOURCE) eq "flat"} {
    foreach clock [all_clocks] {
        set early ""
        set late ""
        foreach pin [all_registers -clock [get_property $clock name] -clock_pins] {
            set low [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            if {![string is double -strict $low] || ![string is double -strict $high]} continue
            if {$early eq "" || $low < $early} { set early $low }
            if {$late eq "" || $high > $late} { set late $high }
        }
        if {$early ne ""} {
            puts $out [format "insertion\t%s\tmin\t%.4f" [get_property $clock name] $early]
            puts $out [format "insertion\t%s\tmax\t%.4f" [get_property $clock name] $late]
        }
    }
}
close $out
