# Tie cell padding

# Keep a site free beside each tie cell, which breaks npc.2 when it abuts some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
