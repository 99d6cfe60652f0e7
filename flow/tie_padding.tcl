# Tie cells keep one site clear on each side, since a conb_1 that abuts some
# cells (o21ai_0, and3_1) breaks the kit's npc.2 rule. The padding lives in
# the session only, so every stage that legalizes sources this first.
set_placement_padding -masters [get_lib_cells */sky130_fd_sc_hd__conb_1] -left 1 -right 1
