# Final timing of one mode at one corner, read as the sign-off run reads it
# The platform's cell views and the kit's SRAM views, the sign-off
# extraction, then the mode's SDC. The SPEF comes before the SDC because the
# port budgets count from the mean clock arrival that the SDC measures when it
# is read.
set corner $::env(BGE_CORNER)
set mode $::env(BGE_MODE)
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
    typ { set cell_corner typ_1p20V_25C; set sram_corner typ_1p20V_25C }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_${sram_corner}.lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_${sram_corner}.lib
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BGE_SPEF)] 1]
read_spef $::env(BGE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_${mode}.sdc

puts "\n== Summary ($mode, $corner, [file tail $::env(BGE_SPEF)])"
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Worst path to a register or macro pin and to an output port, for setup and
# hold, in the sign-off's item names
proc worst_line {kind side} {
    if {[string match output_* $kind]} {
        set ends [find_timing_paths -path_delay $side -to [all_outputs] -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 500 -endpoint_path_count 1]
    }
    foreach path_end $ends {
        set endpoint [get_property $path_end endpoint]
        if {[$endpoint is_top_level_port] != [string match output_* $kind]} continue
        return [format "%s/%s/%s %.6f ns, %s to %s" $kind $::mode $::cell_corner [get_property $path_end slack] \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name $endpoint]]
    }
    return "$kind/$::mode/$::cell_corner no paths"
}
puts "\n== Worst paths"
puts [worst_line setup max]
puts [worst_line output_setup max]
puts [worst_line hold min]
puts [worst_line output_hold min]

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
