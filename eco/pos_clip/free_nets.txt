# Held nets that the metal stage routes again with the edited nets, from the
# router violations of the development passes (runs/metal-1.rst)
net38251
net42335
net43802
u_lane0/u_charge_tracker/_0269_
u_lane3/u_normalizer/_2882_
u_lane3/u_normalizer/_2888_
u_lane3/u_normalizer/_2952_
u_regs/_1586_
u_regs/_1861_
u_regs/_1919_
u_regs/_2172_
u_regs/net36829
# from the router violations of passes 18 to 20
u_lane0/net40164
u_lane3/u_normalizer/_0846_
u_slot_tracker/net38325
u_regs/_0485_
u_regs/_2359_
net40891
turn_groups_setting\[7\]
u_lane0/gain_b_wdata\[5\]
