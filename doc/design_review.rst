Brickyard-HSR design review
===========================

Rows R1 to R14 are the faults found when the plan was reviewed against the
requirements before design work, each shown with a concrete case. Rows S1 to S5
are faults found later in changes to the architecture. Rows from T1 on come
from reviews of RTL changes, and a change in which no fault was found has one
row that lists the cases worked. Bench runs are named as the top and tile
testbenches name them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 33 20

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - With one pair slot per tile, freed after its last issue cycle, the next
       pair took 6 to 7 cycles to arrive through the ready flop, the spine
       registers and dispatch. Rows of 64 full pairs then ran at about 51% of
       peak.
     - Two pair slots per tile and dispatch by credits, two per tile, with the
       next queue entry and its record prefetched. A swap reads fill beats from
       two banks while evict beats are written to the other two.
     - top run "workload" (throughput_pct at least 87.5), tile run
       "backtoback"
   * - R2
     - high
     - With three screen tiles back to back, the third one's load or clear
       started in buffer 1 while the first was still worked there, and
       overwrote its summaries and samples.
     - Each buffer is free, filling, working or draining, and a screen tile's
       start waits until its buffer is free.
     - top run "backpressure" (load, clear, load with the depth store stalled)
   * - R3
     - high
     - A screen tile whose only primitive was rejected everywhere wrote no
       queue entry. No tile evicted, the drain never started, and the block
       hung two screen tiles later.
     - An end entry follows the last row and goes to all eight tiles. Each
       tile evicts and flushes, and the drain starts once all eight have.
       Intake closes a screen tile on ``prim_last``.
     - top run "mix"
   * - R4
     - medium
     - A depth load kept an earlier pass's tags, and a cleared micro-tile that
       no pair reached was read from stale rows, so visibility and the depth
       store sent wrong tags and depths.
     - A load replaces the tag byte with 255. A cleared vector per buffer makes
       fill, visibility and depth store substitute the clear value, and an
       eviction clears the mark.
     - top run "mix"
   * - R5
     - medium
     - With quadrant masks at LANES = 4 a pair always ended on a quadrant's
       second word and the next began on a first word. No sample was ever hit
       on consecutive cycles, so the one-cycle forward was dead logic.
     - Issue by word (2x1 pixels) from a conservative 8-bit word mask formed
       in setup, so a pair can end and the next begin on the same word. For the
       evict read port's forward, see the tile's swap timing in the
       specification.
     - tile runs "forward" and "swaps"
   * - R6
     - medium
     - A 2,400-pixel edge on a 1080x2400 display needs an A of 38,400
       sixteenths, beyond 16 bits, and C overflowed 28 bits for screen tiles
       far from the edge's origin.
     - Edges are given on the sample lattice with 17-bit A and B and a
       saturated C (24 bits since S2). The plane has 22-bit A and B and a
       35-bit C.
     - top run "mix" (full-screen quad at 1080x2400, 2,400-pixel shared edge)
   * - R7
     - medium
     - The classifier corners of column 7 lay at x = 512, which wrapped to 0 in
       9 bits. A partial pair read as fully covered and lowered zmax, and a
       later nearer primitive was rejected.
     - Corners are taken at the micro-tile's sample bounding box (lattice 8mx
       to 8mx+7), rounded and clamped as in the lanes.
     - top run "mix" (column 7 and row 7, then a nearer primitive)
   * - R8
     - high
     - One hardened tile with its pins on one edge could face a vertical spine
       in the upper arm but needed a 90-degree turn for a horizontal spine in
       the right arm, which breaks the fin direction and the kit's DRC.
     - Both arms have vertical spines, the right arm's fed by a horizontal
       trunk under the notch. Tiles are placed only R0, MX, MY or R180.
     - CI floorplan check (orientation, pin edges). The top's DRC is not run
       yet.
   * - R9
     - medium
     - A ready output from a synchronously reset port flop stayed high on the
       edge where the reset took effect, so a record was accepted and lost. An
       APB transfer begun just after ``apb_rst_n`` rose was never seen by a
       slave still in reset.
     - Ready and valid outputs and PREADY are gated by the synchronised reset
       after their port flops. The APB slave takes a transfer in the access
       phase whenever it is idle.
     - top runs "reset_core" and "reset_apb"
   * - R10
     - medium
     - With ``core_rst_n`` held low, an APB read of a counter waited for the
       core's acknowledge forever and stalled the peripheral bus.
     - The core's reset state is synchronised into ``apb_clk``, and such an
       access completes at once with PSLVERR, reading 0 and dropping a write.
     - top runs "reset_core" and "apb"
   * - R11
     - medium
     - The clear depth was read at fill time. An APB write during row 3 gave
       the early rows one clear value and the later rows another, and accepts
       made against the summary wrote over the new value.
     - The clear value is captured per buffer when the screen tile starts, so
       a write applies from the next screen tile.
     - top run "apb" (write during row 3 of a cleared screen tile)
   * - R12
     - medium
     - At LANES = 5 a full pair takes 7 cycles for 32 of its 35 lane slots, and
       with the row change throughput is about 84%.
     - None at the default of 4. The specification derives throughput for each
       LANES, and LANES = 5 needs issue that packs two pairs into one cycle,
       with its own review, before it can be chosen.
     - ``model/throughput.py`` (estimate per LANES), top run "workload"
   * - R13
     - medium
     - Primitives covering only columns 0 to 3, then others covering 4 to 7,
       leave half the tiles idle at about 48%. Classification also spent four
       cycles per primitive and row where the primitive missed the row.
     - The classifier skips a missed row in one cycle. The column imbalance
       stays, because the requirements fix submission-order dispatch, so the
       split case is reported as a known limit.
     - top run "split"
   * - R14
     - medium
     - The plan claimed 440 ps inside the block at every port, but visibility
       leaves 416.8 ps after uncertainty. The clock plan had no latency budget
       for the tiles' trees and no hold buffers for 0 ps minimum input delays
       and the SRAMs' 50 ps hold.
     - Ports count from the mean clock arrival of the top's registers, and
       port registers stay near that mean, because clocking them early would
       fail the port-register skew check. The tiles' insertion delay is held
       to 200 ps at SS, and about 1,100 hold buffers are in the top's budget.
     - sign-off timing of the routed top, not run yet
   * - S1
     - high
     - The second pass of a screen tile of more than 255 primitives loaded its
       depth before the first pass had stored it.
     - ``prim_same`` marks the later passes, and their load waits until the
       previous screen tile's store is complete.
     - top run "mix" (``prim_same`` check), the model's two-pass case
   * - S2
     - medium
     - The plane's 22-bit slopes could not hold steep triangles. Going from 0
       to full depth over 16 pixels needs A = 2^24 * 64 / 256 = 4,194,304.
     - Edge C is cut to 24 bits, which still covers the saturation range
       because \|A*i + B*j\| < 2^23, and the freed bits hold a 3-bit plane
       shift.
     - the model's steep-plane records in top run "mix", tile run
       "roundclamp"
   * - S3
     - medium
     - The top's IR budget had no figure for the tiles' current.
     - The top's IR analysis carries each tile's power from the tile's own
       workload run, which is the sign-off tool's default for a hardened
       block.
     - not run yet, because there is no routed top. Open.
   * - S4
     - medium
     - After a reset of one domain alone, the clear value in the core differed
       from CLEAR.
     - CLEAR is sent again after either reset, and new screen tiles wait until
       the core holds it (STATUS bit 5).
     - top runs "reset_core" and "reset_apb"
   * - S5
     - medium
     - An asynchronously asserted reset could change a ready or valid output
       inside a neighbour's setup window.
     - Reset assertion is synchronised as well as release, so the gated
       outputs are ordinary register-to-port paths.
     - top runs "reset_core" and "reset_apb" (no ready while in reset), port
       timing in sign-off, not run yet
   * - T1
     - none
     - No fault was found in the fixed sample-to-lane mapping at LANES = 4,
       where lane l holds only samples 4w + l and its edge and depth selects,
       forward, write select and read port use that position alone. The old
       and new RTL gave the same lane writes and register file for a pair on
       words 1, 3 and 6 (samples 4 to 7, 12 to 15 and 24 to 27 in three
       cycles), for pairs on word 3 issued back to back that win, lose and tie
       against the depth of sample 13 forwarded from C, for samples left
       uncovered at positions 0, 2 and 3, for an accepted pair, for a fill beat
       in the cycle of a lane write, for evict reads of every word pair and for
       2,000 random pairs on three seeds. A k-induction proof that the old and
       new lanes and register file behind one issue unit keep equal outputs
       and state after reset passed, and failed on each of two planted faults.
       The proof and the cases are not kept in the repository.
     - None needed. ``hsr_tile_issue`` gives lane l position l in every cycle,
       so after reset no lane holds another lane's sample and the selects that
       were removed could never fire. Before the first reset edge the two
       forms can write different entries, but every entry is filled before a
       pair issues or an evict reads. At LANES = 3 and 5 the lanes and the
       register file were proven equal to the previous RTL by Yosys
       equivalence, and the tile passes Verilator lint with -Wall at 3, 4 and 5.
     - tile runs "forward", "backtoback", "swaps" and "random"
   * - T2
     - low
     - At LANES = 4 the general arms of the new selects are dead, and no bench
       or check runs another LANES. With the register file's general read
       port changed to ignore read_sample[1:0], all six tile runs still pass.
       Verilator lint at LANES = 3 and 5 also stays clean, because the
       UNUSEDSIGNAL waivers on those inputs hold for every LANES, and coverage
       leaves code that constants switch off out of its count.
     - None in this change, because only LANES = 4 is built (see R12). Before
       LANES = 3 or 5 is chosen, the tile bench must run at that value, or the
       lanes and register file must be proven equal to a form without the
       mapping.
     - no bench run or check in the repository. Open.
