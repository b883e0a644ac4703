# Revision 0x03: lanes held until configured, and the deskew's quiet count kept through an error
# Each spare is named. The stage first found them by query on release 2.2's layout (nearest free
# spare of the kind), and the names keep a rebuild on the same spares.

# Move the revision from 0x02 to 0x03
# Bit 0 moves back from its tie cell's LO output to HI.
disconnect u_status.u_revision.bit_tie[0].u_tie/LO
connect u_status.u_revision.bit_tie[0].u_tie/HI _2813_

# Hold every lane's aligner while the core is unconfigured
# The REALIGN pulse reaches the lanes through two buffer trees below the register's first buffer,
# and the deskew control and a scan input stay on that buffer. The trees now take
# REALIGN | !core_configured, from a NAND of the inverted pulse and the configured flag.
spare realign_invert spare_24_inv_2_0
spare realign_gate spare_24_nand2_1_0
spare realign_drive spare_24_buf_4_0
connect realign_invert/A net18487
connect realign_invert/Y new:lane_realign_n
connect realign_gate/A lane_realign_n
connect realign_gate/B _2051_
connect realign_gate/Y new:lane_realign_gated
connect realign_drive/A lane_realign_gated
connect realign_drive/X new:lane_realign
connect rebuffer18497/A lane_realign
connect rebuffer18500/A lane_realign

# Restart the quiet count only at a written marker, REALIGN or a lane out of lock
# The count's two registers took the clear of the round, which includes the error. They now take
# the written markers of both halves of the lanes OR'd with !(all_locked & !realign), and the error
# keeps clearing the round and the lock.
spare quiet_markers spare_20_nor2_1_1
spare quiet_locked spare_20_inv_2_1
spare quiet_clear spare_20_nand2_1_1
connect quiet_markers/A u_deskew_control._033_
connect quiet_markers/B u_deskew_control._034_
connect quiet_markers/Y new:u_deskew_control.quiet_no_marker
connect quiet_locked/A u_deskew_control._003_
connect quiet_locked/Y new:u_deskew_control.quiet_all_locked
connect quiet_clear/A u_deskew_control.quiet_no_marker
connect quiet_clear/B u_deskew_control.quiet_all_locked
connect quiet_clear/Y new:u_deskew_control.quiet_clear
connect u_deskew_control._085_/B1 u_deskew_control.quiet_clear
connect u_deskew_control._087_/A u_deskew_control.quiet_clear
