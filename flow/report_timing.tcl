# Placed timing at the slow corner in the functional mode, as sign-off reads it
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

# Placement parasitics and ideal clocks, or global-route parasitics on the built tree
set parasitics placement
if {[info exists ::env(BGE_PARASITICS)]} {
    set parasitics $::env(BGE_PARASITICS)
}
set ::clock_tree_built [expr {$parasitics ne "placement"}]
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc
source $::env(BGE_ROOT)/flow/set_rc.tcl
estimate_parasitics -$parasitics

puts "\n== Summary"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Worst paths of one group, start and end point each
proc worst_paths {label count args} {
    set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 {*}$args]
    puts "\n== $label"
    if {![llength $ends]} {
        puts "  no paths"
        return
    }
    puts [format "  %8s  %-60s %s" slack startpoint endpoint]
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        puts [format "  %8.3f  %-60s %s" $slack $from $to]
    }
}

set core [get_clocks core_clk]
set cfg [get_clocks cfg_clk]
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*" *] -filter "direction==output"]
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*" *] -filter "direction==input"]

worst_paths "core_clk to core_clk" 15 -from $core -to $core
worst_paths "SRAM read paths (DOUT to capture)" 10 -through $sram_outputs
worst_paths "paths into SRAM inputs" 10 -to $sram_inputs
worst_paths "core_clk to cfg_clk" 10 -from $core -to $cfg
worst_paths "cfg_clk to core_clk" 10 -from $cfg -to $core
worst_paths "cfg_clk to cfg_clk" 10 -from $cfg -to $cfg
worst_paths "inputs" 10 -from [get_ports {smp_* tmg_* s_axi_*}]
worst_paths "outputs" 10 -to [all_outputs]

puts "\n== Worst path in detail"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
