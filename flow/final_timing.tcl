# Final timing with the sign-off extraction, one corner a session
set corner [expr {[info exists ::env(BGE_CORNER)] ? $::env(BGE_CORNER) : "slow"}]
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_${sram_corner}.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_${sram_corner}.lib
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc
read_spef $::env(BGE_SPEF)

puts "\n== Summary ($corner, [file tail $::env(BGE_SPEF)])"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

puts "\n== Worst setup paths"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    puts [format "  %8.3f  %-60s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts "\n== Worst hold paths"
foreach path_end [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
    puts [format "  %8.3f  %-60s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

puts "\n== Worst setup path in detail"
report_checks -path_delay max -fields {slew cap fanout} -digits 3

puts "\n== Electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators
