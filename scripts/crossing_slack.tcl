# Worst slack of the paths between core_clk and cfg_clk, one corner a session
# Setup is read at the slow corner and hold at the fast one; their least
# slacks bound the skew that the chip may add between the two clock pins.
set corner $::env(BGE_CORNER)
switch $corner {
    slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C; set side max }
    fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set side min }
    default { error "unknown corner $corner" }
}
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $sram_lib_dir/RM_IHPSG13_2P_512x32_c2_bm_bist_${sram_corner}.lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_${sram_corner}.lib
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)

# The SPEF before the SDC, as in the final timing
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BGE_SPEF)] 1]
read_spef $::env(BGE_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(BGE_ROOT)/constraints/dordogne_bge_func.sdc

set missing 0
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "crossing $from $to $side none"
        incr missing
        continue
    }
    set path [lindex $paths 0]
    puts [format "crossing %s %s %s %.3f %s %s" $from $to $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$missing} { exit 1 }
