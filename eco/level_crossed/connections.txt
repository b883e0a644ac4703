# Revision 0x02: STATUS bit 22, level crossed
# Each spare is named. The stage first found them by query on release 2.1's layout (nearest free
# spare of the kind and clock), and the names keep a rebuild on the same spares.

# Move the revision from 0x01 to 0x02
# Bit 0 moves from its tie cell's HI output to LO, and bit 1 from LO to HI.
disconnect u_status.u_revision.bit_tie[0].u_tie/HI
connect u_status.u_revision.bit_tie[0].u_tie/LO _2813_
disconnect u_status.u_revision.bit_tie[1].u_tie/LO
connect u_status.u_revision.bit_tie[1].u_tie/HI _2816_

# Carry trig_valid from its register at the north edge to the status unit
# The first buffer taps the register before its port buffer, and three more split the 1,900 um of
# wire into legs of 380 to 640 um.
spare trigger_north spare_46_buf_4_0
spare trigger_middle spare_45_buf_4_0
spare trigger_south spare_47_buf_4_0
spare trigger_west spare_28_buf_4_0
connect trigger_north/A net489
connect trigger_north/X new:level_trigger_north
connect trigger_middle/A level_trigger_north
connect trigger_middle/X new:level_trigger_middle
connect trigger_south/A level_trigger_middle
connect trigger_south/X new:level_trigger_south
connect trigger_west/A level_trigger_south
connect trigger_west/X new:level_trigger

# Hold the flag until a CLEAR or the core reset
# Next state is trig_valid | (level_sticky & !cmd_clear), from the inverted CLEAR pulse of the lane
# sticky flags.
spare level_flag spare_15_sdfrtp_1_1
spare level_next spare_15_a21oi_1_0
spare level_invert spare_15_inv_2_1
connect level_flag/Q new:u_status.level_sticky
connect level_next/A1 net18484
connect level_next/A2 u_status.level_sticky
connect level_next/B1 level_trigger
connect level_next/Y new:level_next_n
connect level_invert/A level_next_n
connect level_invert/Y new:level_next
connect level_flag/D level_next
connect level_flag/RESET_B net13644

# Capture the flag into the snapshot with the other core flags
spare snapshot_flag spare_15_sdfrtp_1_0
spare snapshot_select spare_15_mux2_1_1
connect snapshot_flag/Q new:u_status.snapshot[152]
connect snapshot_select/A0 u_status.snapshot[152]
connect snapshot_select/A1 u_status.level_sticky
connect snapshot_select/S net71
connect snapshot_select/X new:snapshot_level_next
connect snapshot_flag/D snapshot_level_next
connect snapshot_flag/RESET_B net13644

# Copy it into the ring side's view on the snapshot acknowledge
spare view_flag spare_18_sdfrtp_1_1
spare view_select spare_18_mux2_1_1
connect view_flag/Q new:u_status.view[152]
connect view_select/A0 u_status.view[152]
connect view_select/A1 u_status.snapshot[152]
connect view_select/S net14219
connect view_select/X new:view_level_next
connect view_flag/D view_level_next
connect view_flag/RESET_B net14037

# Read the flag at STATUS bit 22, ORed into the bit 22 read multiplexer of the ring node
# net7846 is the STATUS read enable of bits 2 to 21, which holds core_shown.
spare status_read spare_18_a21oi_1_0
spare status_invert spare_18_inv_2_1
connect status_read/A1 u_status.view[152]
connect status_read/A2 net7846
connect status_read/B1 u_ring_node._0340_
connect status_read/Y new:status_level_n
connect status_invert/A status_level_n
connect status_invert/Y new:status_level
connect u_ring_node._0787_/A2 status_level
