# Chain flops, clock leaves and nets that the change does not use: the
# router found no access point on one of their pins once they were routed
# again with the other nets held (DRT-1231)
follower u_lane0/u_normalizer/scaled_s7[16]$_DFF_P_
net u_lane0/output_open
leaf clknet_3_7__leaf_cfg_root_tap_11_out
# Nets to keep short: over 550 um with no spare buffer in reach, they broke
# the antenna rule at Metal4 in a routed trial (runs/metal-1.rst, pass 21)
short u_regs/irq_read5
short u_regs/id_read
# Nets that take an antenna load: 373 um from a repeater into a NOR2 input,
# the global route's estimate gave no jumper and the routed net read 217.63
# against 200 at Metal4 (runs/metal-1.rst, passes 22 and 23)
gate u_regs/irq_read_n_r00
