# Revision 0x04: the deskew's quiet count restarted by every lane's marker
# Each spare is named, so that a rebuild takes the same spares. The wire from lanes 4 to 7 is driven
# again every 250 to 520 um, since one buffer over its 1.9 mm missed the slew limit.

# Move the revision from 0x03 to 0x04
# Bits 0 and 1 move from their tie cells' HI outputs to LO, and bit 2 from LO to HI.
disconnect u_status.u_revision.bit_tie[0].u_tie/HI
connect u_status.u_revision.bit_tie[0].u_tie/LO _2813_
disconnect u_status.u_revision.bit_tie[1].u_tie/HI
connect u_status.u_revision.bit_tie[1].u_tie/LO _2816_
disconnect u_status.u_revision.bit_tie[2].u_tie/LO
connect u_status.u_revision.bit_tie[2].u_tie/HI _2818_

# Drive the markers of lanes 0 and 1 towards the deskew control
# Their lane_marker registers lie 480 and 550 um west of it, a buffer beside each.
spare lane_0_drive spare_3_buf_4_0
spare lane_1_drive spare_4_buf_4_0
connect lane_0_drive/A _2394_
connect lane_0_drive/X new:u_deskew_control.marker_0
connect lane_1_drive/A _2400_
connect lane_1_drive/X new:u_deskew_control.marker_1

# OR the markers of lanes 7 to 4 from east to west, beside their lane_marker registers
# Each group ORs its lane into the term from the east and drives it on.
spare pair_67 spare_60_nor2_1_0
spare pair_67_drive spare_60_buf_4_0
connect pair_67/A _2590_
connect pair_67/B _2628_
connect pair_67/Y new:marker_6_7_none
connect pair_67_drive/A marker_6_7_none
connect pair_67_drive/X new:marker_6_7_none_east
spare lane_5_invert spare_56_inv_2_0
spare lane_5_or spare_56_nor2_1_0
spare lane_5_drive spare_56_buf_4_0
connect lane_5_invert/A marker_6_7_none_east
connect lane_5_invert/Y new:marker_6_7_any
connect lane_5_or/A _2552_
connect lane_5_or/B marker_6_7_any
connect lane_5_or/Y new:marker_5_7_none
connect lane_5_drive/A marker_5_7_none
connect lane_5_drive/X new:marker_5_7_none_east
spare lane_4_invert spare_53_inv_2_0
spare lane_4_or spare_53_nor2_1_0
spare lane_4_drive spare_53_buf_4_0
connect lane_4_invert/A marker_5_7_none_east
connect lane_4_invert/Y new:marker_5_7_any
connect lane_4_or/A _2514_
connect lane_4_or/B marker_5_7_any
connect lane_4_or/Y new:marker_4_7_none
connect lane_4_drive/A marker_4_7_none
connect lane_4_drive/X new:marker_4_7_none_east

# Carry the OR of lanes 4 to 7 west to the deskew control
spare west_repeat spare_52_buf_4_0
spare west_invert spare_47_inv_2_0
spare west_drive spare_42_buf_4_0
connect west_repeat/A marker_4_7_none_east
connect west_repeat/X new:marker_4_7_none_west
connect west_invert/A marker_4_7_none_west
connect west_invert/Y new:marker_4_7_any
connect west_drive/A marker_4_7_any
connect west_drive/X new:u_deskew_control.marker_4_7

# Restart the quiet count at every lane's marker
# The two or4 of the written markers feed only the quiet count's restart (revision 0x03) and the
# lock's next state, where a written marker cannot occur while locked. They now take the lane
# markers themselves: the first lanes 0 to 3, the second the OR of lanes 4 to 7 on every input.
connect u_deskew_control._082_/A u_deskew_control.marker_0
connect u_deskew_control._082_/B u_deskew_control.marker_1
connect u_deskew_control._082_/C _2438_
connect u_deskew_control._082_/D _2476_
connect u_deskew_control._083_/A u_deskew_control.marker_4_7
connect u_deskew_control._083_/B u_deskew_control.marker_4_7
connect u_deskew_control._083_/C u_deskew_control.marker_4_7
connect u_deskew_control._083_/D u_deskew_control.marker_4_7

# Keep the lock's next state on the round's clear alone
# Its NOR took the clear OR'd with the written markers, which are 0 while the deskew is locked.
# With lane markers there it would unlock at every marker, so it takes the clear itself.
connect u_deskew_control._096_/A u_deskew_control._029_
