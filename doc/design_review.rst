Design review
=============

The plan was reviewed before design work against the requirements alone, by reviewers who had no part in it. Each finding below came with a failing case, and each has a fix in the plan. The last column names the test or run that covers the finding, and says where that is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With decimation by 2^k the decimated word leaves 1 to 2^k cycles after the trigger decision. A trigger in word 100, sample 10, at a ratio of 2 was paired with the wrong decimated word or with none.
     - high
     - The trigger decision joins its word inside the decimator as a tag, and the packer carries it to the output word. The write unit acts on the tag alone.
     - Bench run ``test=decimate``: triggers in even and odd input words at ratios 2 and 256, every mode, checked against the model
   * - R2
     - A ring write or ring reset during an apply let the core load a mix of old, new and reset values (for example a slice map of all zeros).
     - high
     - An apply image in the ring domain, not reset and held while the request is high. The core loads a shadow set and commits it only if the request still stands two core cycles later.
     - Bench run ``test=apply``: a ring reset at each core cycle of an apply, and ring writes during an apply
   * - R3
     - After a ring reset the first bytes of a frame were lost in the release, and the node took a later byte as the header.
     - high
     - A frame is a run of valid cycles, and the node takes only frames whose first byte it saw. The release latency is specified.
     - Bench run ``test=ring``: a frame at the first accepted edge after the reset, one at the edge before, and one cut by a reset
   * - R4
     - pre = 256 with an early trigger recorded old data as pre-trigger words. pre = 512 with post = 0 left T unwritten, and pre + post = 512 overwrote the oldest word.
     - high
     - Triggers are ignored until ``pre`` words are written. An apply needs post >= 1 and pre + post <= 511, else it is refused and flagged.
     - Bench run ``test=record``: the 511-word clamp, an early trigger and refused counts
   * - R5
     - A chained clock trunk reached the end taps about 1.1 ns after the middle ones, against sign-off's 300 ps limit at port registers.
     - high
     - A balanced binary trunk of clkbuf_16 from the south middle, with all taps within 0.15 ns at ss.
     - Clock tree stage and ``scripts/clock_report.tcl`` at ss and ff, runs 002 and 008 (tap spread 0.008 ns after the tree and 0.068 ns routed at ss, port registers -0.247 to +0.130 ns of the mean), then sign-off's clocks check
   * - R6
     - A 4-entry readout FIFO was shorter than the reads in flight when ``rd_ready`` fell, so a word was lost. With credits it ran at 0.8 words per cycle.
     - medium
     - An 8-entry FIFO with credit-based issue.
     - Bench run ``test=readout``: random and long-held-low ``rd_ready``, and the rate with ``rd_ready`` high
   * - R7
     - With no trigger a recording never ended, and a stalled readout blocked every arm. A decimation change while recording mixed two ratios.
     - medium
     - A stop command (forced trigger, or abandoned readout). Settings that shape a record take effect at the next arm.
     - Bench run ``test=stop``: stop during recording and during a stalled readout, and a configuration change while recording
   * - R8
     - One scan chain per eighth of the strip gave chains 70% over and 34% under the mean.
     - medium
     - Core flops sorted along x and cut into eight equal counts.
     - Scan stitch at placement (chains 0 to 7 of 1,047 or 1,048 flops), held by ``scripts/check_floorplan.py`` (lengths within 5%), and the scan shift simulation through all nine chains (``make scan-shift``)
   * - R9
     - Port 1's ``addr1[6:2]`` and ``csb1`` are on the macro's east edge and ``addr1[8:7]`` on its bottom edge, outside any channel budget.
     - medium
     - Read address and ``csb1`` registers in the channel east of each column, counted in the channel budget.
     - Global route, run 003: the overflow sat beside the crossbar pins in the middle of the south band, not in the channels, and is 0 on the routed block (run 004)
   * - R10
     - The unit estimates add up to 42,100 cells, so coming nearest 40,000 drives ``DESKEW_DEPTH`` to its floor.
     - medium
     - The estimate is stated as 42,000. The depth is set from the first synthesis, and if the size is still off at a limit of the depth, the planned size is corrected.
     - Synthesis at depths 4 and 12, run 001: 40,840 and 44,821 cells, so the depth is 4 and the planned size is corrected to about 41,000 cells
