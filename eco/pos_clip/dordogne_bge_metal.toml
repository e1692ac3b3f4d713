# Release 1.4: POS_CLIP and the revision byte, made in metal on release 1.3's
# database (the spares stage's). The design is the patched copy of the RTL
# and bench that make change-sources writes.
include = ["signoff/dordogne_bge.limits.toml", "signoff/power_sources.toml"]
design = "eco/pos_clip/design.json"

# cfg_clk is core_clk divided by two in the chip, with rising edges on core_clk's
# rising edges, so transfers between them are timed as single-cycle paths
related_clocks = [["core_clk", "cfg_clk"]]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[vars]
variant = "metal"

[files]
synth = "build/flow/results/ihp-sg13g2/dordogne_bge/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/dordogne_bge/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dordogne_bge/$variant/6_final.gds"

# Metal only: every cell of release 1.3's database, fill included, stays as it
# is; spare cells, tie cells and existing nets are rewired
[frozen]
start = "build/flow/results/ihp-sg13g2/dordogne_bge/$variant/6_start.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on release 1.3's base layers"

# The change is metal only, so no cell of release 1.3's database may be added,
# moved, resized or removed; a base-layer change fails these goals by name
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/dordogne_bge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dordogne_bge_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement"
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both reset pins pass a two-flop synchronizer in their own domain for assertion and release"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset pins directly, so scan can control the resets"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection attributes; the block has no secure or privileged registers"

[[coverage.exclude]]
module = "bge_rls_engine"
text = ["default: state <= S_IDLE;"]
reason = "the round sequencer has nine states in a four-bit code and only ever loads those nine, so no input reaches the default item"

[[coverage.exclude]]
module = "bge_rls_engine"
text = ["clamp_floor <= ($signed(g_min) < 1) ? 32'd1 : g_min;"]
reason = "g_min comes from RLS_G_MIN, which stores bit 31 as 0 and a written 0 as 1, so the bound is never below 1"

[[coverage.exclude]]
module = "bge_rls_engine"
text = ["if (queue_count > QUEUE_BITS'(1) && queue_ready[queue_next(queue_head)]) begin"]
reason = "with one RLS multiplier the sweep finishes a bucket every six cycles, and a sweep write waits on port B for at most two cycles (one AXI access or one port-A read of its word), so the next gain is never ready at an acknowledge; the text also drops the covered else arm of the same if"

[[coverage.exclude]]
module = "bge_axi_regs"
text = ["default: begin"]
reason = "the bus state machine has seven states in a three-bit code and only ever loads those seven, so no input reaches its default item; the same text is the default item of the transfer decode and of the register write, both covered, and the exclusion drops them too"

[[coverage.exclude]]
module = "bge_slot_tracker"
text = ["default: begin"]
reason = "the two-bit lock state only ever loads HUNT, CHECK or LOCKED, so no input reaches the default item for the fourth code"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low bit of each AXI response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits are not decoded"

[[retimed]]
registers = ["u_rls.mac_tag", "u_rls.load_tag", "u_rls.imm_first_dst"]
reason = "the engine's MAC and LOAD tag pipelines and the first immediate stage load the same destination field every cycle, so synthesis merges their first stages and names the remaining flops by bit of the flattened array (mac_tag[0][14] and the like), which the register match cannot pair"
