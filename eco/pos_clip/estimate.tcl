# Timing of a metal plan before routing: the edits made on release 1.3's
# final database in memory, placement parasitics (flow/set_rc.tcl), the
# functional constraints, slow corner. Used to compare plans; the routed
# database is judged by the sign-off.
#   BGE_START      release 1.3's final database
#   BGE_EDITS      the plan's edits (edits.tsv)
#   BGE_ROOT       the checkout
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(BGE_START)
set block [ord::get_db_block]
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} { set object [$::block find$kind [string map {[ \\[ ] \\]} $name]] }
    return $object
}
set channel [open $::env(BGE_EDITS) r]
set count 0
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        net { odb::dbNet_create $block [string map {[ \\[ ] \\]} [lindex $fields 1]] }
        connect {
            lassign $fields - inst_name pin_name net_name
            set inst [find_object Inst $inst_name]
            set net [find_object Net $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "estimate: $line names no object" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "estimate: no pin $pin_name on $inst_name" }
            foreach object [list $inst $net [$iterm getNet]] {
                if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch false }
            }
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
            incr count
        }
        default { error "estimate: unparsed line: $line" }
    }
}
close $channel
puts "estimate: $count pins connected"
source $::env(BGE_ROOT)/flow/set_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc
estimate_parasitics -placement

puts "== setup slack at the changed read data and interrupt flops and the new flops"
set pins [get_pins {u_regs/cfg_irq*/D u_regs/s_axi_rdata[0]*/D u_regs/s_axi_rdata[1]*/D u_regs/s_axi_rdata[5]*/D}]
foreach pin [get_pins -quiet spare_c*sdfrbpq*/D] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![string match "*tie*" [get_full_name $net]]} { lappend pins $pin }
}
foreach pin $pins {
    set path [find_timing_paths -to $pin -path_delay max]
    if {$path eq ""} { error "estimate: no path to [get_full_name $pin]" }
    puts [format "%8.3f %s" [get_property $path slack] [get_full_name $pin]]
}
puts "== worst"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
