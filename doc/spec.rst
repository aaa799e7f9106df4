Brickyard-HSR specification
===========================

Brickyard-HSR resolves 2x multisampled depth for one 32x32-pixel screen tile at
a time and sends the pixel dispatcher, for every sample, the tag of the primitive
that stays visible. It is one ASAP7 macro, ``hsr_top``, closed at 1.125 GHz at
SS, 0.63 V and 100 C. The top classifies every primitive against the 64
micro-tiles of its screen tile and hands the pairs that it cannot decide to eight
copies of one hardened depth-test tile, ``hsr_tile``, which test them sample by
sample. Unit, clock and port names follow the Brickyard-HSR architecture. The
ports, registers and data formats are given in the interface specification and
are not repeated here.

Data flow
---------

Records enter at the primitive port and are classified, queued and dispatched
to the tiles. Samples move from the sample store into the tiles and back, and a
finished screen tile leaves through the depth store and visibility ports.

====================  ==========================================================
unit                  job
====================  ==========================================================
``hsr_prim_in``       takes records, stores them, assigns tags, opens and
                      closes screen tiles
``hsr_classify`` x2   gives one (primitive, micro-tile) verdict a cycle each
``hsr_summary``       holds the depth bounds of every micro-tile of both buffers
``hsr_queue``         holds the entries for the tiles in submission order
``hsr_dispatch``      sends queue entries to the tiles against their credits
``hsr_spine``         adds one register stage each way between the hub and
                      each arm
``hsr_sample_store``  holds two screen tiles' samples and serves swaps, load,
                      clear and drain
``hsr_vis_out``       drains a finished screen tile to visibility and depth store
``hsr_apb_regs``      APB slave, registers and the crossings to the core
====================  ==========================================================

Intake
~~~~~~

The primitive port's registers sit beside its pins. ``hsr_prim_in`` writes each
record into the primitive store, two 256x128 SRAMs that hold the low and high
halves of a record at one address and are used as a ring of 256 records. Because
the ring holds a full screen tile of 255 records, a large screen tile never waits
for its own records to leave. The tag is the record's index in its screen tile.
The first record of a screen tile asks the sample store to start it with a load
or a clear, and is accepted once the store has taken the start. That is one
cycle later, because the port's ready comes from a flop.

Classification
~~~~~~~~~~~~~~

Classification goes micro-tile row by row, which is how we reach the throughput
target. For row my every record of the screen tile is read once, and the two
classifiers test it against the row's eight micro-tiles, classifier 0 the even
columns and classifier 1 the odd ones. One record read therefore gives eight
verdicts in four cycles. A record that no sample of the row can cover is passed
over in one cycle. Row 0 can start while records still arrive, but rows 1 to 7
need the whole screen tile in the ring.

The summary SRAMs are two 64x64 1R1W macros, one per column parity, addressed by
{buffer, my, mx[2:1]}. At the start of a row each classifier reads its four
summaries and keeps them in registers for the row, updating them after every
pair by the classification rule of the interface specification. Because a tile
applies its pairs in queue order, these bounds hold for the depth that the tile
will have when it takes the pair. An accepted pair can therefore be written
without a read.

Queue and dispatch
~~~~~~~~~~~~~~~~~~

For each record and row with at least one pair that is not rejected, the
classifiers write one entry into the queue SRAM (128x64 1R1W). The entry holds
the record's ring address and tag, the row, the buffer and each tile's verdict.
After the last row of a screen tile they write one end entry. Micro-tile
(mx, my) always goes to tile mx, and an entry carries at most one pair per tile.

``hsr_dispatch`` prefetches the next entry and its record, and broadcasts the
record on the pair bus once every tile named in the entry has a credit. It starts
with two credits per tile, spends one for every entry that it sends and gets one
back for every ``pair_credit`` pulse. Entries leave strictly in queue order, as
the Brickyard-HSR requirements demand. The end entry goes to all eight tiles,
and sending it frees the screen tile's records in the ring.

Sample store
~~~~~~~~~~~~

Four 256x128 SRAMs hold two screen tiles, one in each buffer. Word address
a = 8*mt + w of buffer b lies in bank a % 4 at row 128b + a/4. The bank is
therefore w % 4, and a micro-tile spans two rows of every bank. Each buffer is free,
filling, working or draining, and the screen tiles use the two buffers in turn.
The banks serve tile swaps first and then depth load, depth store and
visibility, which work on the other buffer while one is being worked on.

A load zeroes the buffer's cleared vector, writes the 512 loaded words with
their tag bytes replaced by 255, and writes a micro-tile's summary once its
eighth word has arrived. A clear writes no
samples. It sets every bit of the buffer's 64-bit cleared vector and writes the
64 summaries with the clear depth, one a cycle. Fill, visibility and depth store
substitute the buffer's clear value for a micro-tile whose bit is set, and an
eviction clears the bit.

Swaps
~~~~~

A tile holds one micro-tile. When its next pair names another micro-tile, the
tile evicts the resident one and the store fills the new one, two words a cycle
each way over the 256-bit fill and evict buses. The store grants one swap at a
time and reserves all four banks for its four cycles. In each of these cycles
two banks take an evict beat while the other two are read for a fill beat. A
micro-tile that no pair reaches is never moved. The schedule is given under the
tile's swap timing below.

Drain
~~~~~

Once all eight tiles have flushed a screen tile's end entry, its buffer drains.
``hsr_vis_out`` reads each micro-tile's eight words once, sends its 32 tags as
one visibility beat and passes the same words to the depth store port. While
one stream is stalled, the other runs on until it is one to two micro-tiles (8 to
16 words, or one to two beats) ahead of it. The buffer is free again when both
streams are complete.

Load and drain each need 512 bank accesses, which is 128 cycles of the four
banks. In the throughput workload below a screen tile takes about 4,500 cycles
and its swaps about 256 bank cycles (8 rows x 8 tiles x 4). The banks are then
about 11% busy, and the lower-priority streams are rarely held up.

APB and its crossings
~~~~~~~~~~~~~~~~~~~~~

``hsr_apb_regs`` runs on ``apb_clk``. CONFIG and CLEAR live in the APB domain,
and CONTROL, STATUS, PAIRS and TESTS in the core domain. An access to a core
register crosses as a request synchronised into ``core_clk``, with address and
write data held stable until the acknowledge comes back through a synchroniser in
``apb_clk``. Read data comes back with the acknowledge. The core loads its
response registers only for an open request, so an answer stays as it is from
its acknowledge until the next request, whatever reset comes in meanwhile. A
CLEAR write sends its value to the core by the same handshake and completes when
the core acknowledges it. The core's reset state is synchronised into
``apb_clk`` so that accesses during a core reset end at once. Every cycle PAIRS
adds ``bus_stat_pairs`` and TESTS adds the tiles' ``pair_issued``.

Special cases
-------------

Later passes of a screen tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup splits a screen tile of more than 255 primitives into passes, and opens
every pass after the first with ``prim_load`` = 1 and ``prim_same`` = 1. Such a
start also waits until the other buffer is free, that is, until tile memory has
taken the previous pass's last depth-store word and the pixel dispatcher its last
visibility beat. The pass therefore loads the depth that the previous pass
stored. Only these screen tiles pay for the wait, which is one drain.

Tag 254
~~~~~~~

The record with tag 254 closes its screen tile even when ``prim_last`` is low,
and the next record opens a new screen tile. Tag 255 is never given to a record.

Screen tile with every pair rejected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The end entry is written even when no other entry was. A tile with nothing
resident flushes without a swap, and the drain sends its 64 beats and 512 words
as usual, with the loaded or cleared values.

Clear value per buffer
~~~~~~~~~~~~~~~~~~~~~~

The store copies the CLEAR value that the core holds into the buffer in the cycle
in which it takes the start, and the buffer keeps that copy until it is free
again. An APB write during a screen tile therefore applies from the next screen
tile that opens after the write completes, and the rows of one screen tile never
see two values. After a core reset a start also waits until the core holds a
CLEAR value (``clear_held``, STATUS bit 5). Through an APB reset the core keeps
the value it holds, and the reset value that the APB side sends after its
release replaces it for the screen tiles that open after it arrives.

Resets
~~~~~~

A core reset drops every screen tile in flight, empties the ring and the queue,
sets the credits back to two per tile and leaves every tile with nothing
resident. After it, the APB side sends CLEAR again and the first start waits for
it. An APB reset returns CLEAR to its reset value and sends that to the core
after its release, and the core keeps working meanwhile. What the ports show
during either reset is given in the interface specification.

The depth-test tile
-------------------

A tile takes pairs in queue order, tests each selected sample in one of LANES
identical lanes and keeps its micro-tile in a register file.

=====================  =========================================================
unit                   job
=====================  =========================================================
``hsr_pair_buffer``    pair bus pin registers, two pair slots, credit return
``hsr_tile_setup``     origin values and the word mask of the next pair
``hsr_tile_issue``     walks the selected words' samples, LANES a cycle
``hsr_lane`` x LANES   stages E1, E2, R and C for one sample a cycle
``hsr_sample_regs``    32 x 32-bit register file with the lanes' ports and the
                       fill and evict port
``hsr_tile_ctrl``      residency, swap requests and end-of-tile flush
=====================  =========================================================

Pair buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~

Every input is registered at the tile's pins, and every output comes from a
flop. A pair moves from the pin registers into a free slot, and leaves the head
slot when setup takes it. The slot's credit goes back then, not at the pair's
last issue cycle, so a tile can hold up to five pairs: two slots, two setup
stages and the pair that issues. At LANES = 4 the credit loop runs as follows:

=================================================  ======
step                                               cycles
=================================================  ======
``pair_credit`` flop                               1
spine register towards the hub                     1
dispatch sends the entry from its output flops     1
spine register towards the tiles                   1
tile pin register into the slot                    1
setup of the new pair                              1 to 2
=================================================  ======

The loop takes six to seven cycles while the waiting pair issues for eight, so
the new pair is ready before the waiting one ends and issue never idles on full
pairs. At LANES = 5 a full pair takes seven cycles and the loop has no slack.

Setup
~~~~~

Setup works once per pair on the waiting pair while the other one issues. It
evaluates the three edges and the plane at the micro-tile's origin,
lattice point (8mx, 8my) or (x, y) = (64mx+4, 64my+4):

* E0 = A*8mx + B*8my + C for each edge
* V0 = (A*(64mx+4) + B*(64my+4)) * 2^e + C for the plane

It then forms the 8-bit word mask. Word w is selected when every edge's largest
value over the word's sample box is zero or positive. That value is E0 plus the
larger of A*4(w%2) and A*(4(w%2)+3) plus the larger of B*2(w/2) and
B*(2(w/2)+1). The mask is conservative, since a selected word may hold no
covered sample, and an accepted pair takes all eight words.

Issue
~~~~~

Issue walks the samples of the selected words in order of n, LANES a cycle. A
pair never shares an issue cycle with the next one, and an empty mask still
takes one cycle. A pair therefore takes max(1, ceil(4m / LANES)) cycles for m
selected words, which is eight for a full pair at LANES = 4. At LANES = 4 every
cycle is exactly one word and sample 4w+k always goes to lane k.

Lanes
~~~~~

Each lane takes one sample a cycle. With di and dj the sample's lattice offsets
from the origin (0 to 7), the lane works in these stages:

=====  =========================================================================
stage  work
=====  =========================================================================
I      issue selects the sample and its lane
E1     E = E0 + A*di + B*dj for the three edges, V = V0 + (A*8di + B*8dj) * 2^e
E2     coverage from the three signs, z = floor((V + 32) / 64), clamp to 24 bits
R      read the stored sample, or take the value forwarded from C
C      compare z with the stored depth, select, write {tag, z}, forward
=====  =========================================================================

Issue to writeback is five cycles, within the limit of six. The widths follow
from the record format. Because \|A*i + B*j\| is below 2^23 and C is a 24-bit
value, every E fits 25 bits. A and B are 22 bits, x and y at most 508, and e at
most 7, so \|(A*x + B*y) * 2^e\| is below 2^38, and with the 35-bit C the depth
sum V fits 40 bits. An accepted pair passes through the lanes for its depths but
skips the compare and writes every sample.

The forward loop
~~~~~~~~~~~~~~~~

A pair can end on a word and the next pair begin on the same word. The next
pair can then read a sample in R in the very cycle in which the previous pair writes
it in C. The register file would then still return the old value. The result of
C is therefore selected and forwarded into the R-stage register of the lane that
reads that sample next, within the same cycle. This compare, select and forward
path is the one loop that the architecture fixes, and nothing may stall on it.
A read in any later cycle finds the new value in the register file.

At LANES = 4 a sample always maps to the same lane, so the forward stays inside
the lane. The lanes and the register file take that mapping as a parameter,
because synthesis keeps them as separate units and can't remove the lane
crossings on its own. At LANES = 3 or 5 every lane's result is forwarded to
every lane. The tile bench run "forward" sends a
one-word pair followed at once by a pair starting on that word, with wins and
ties.

Register file
~~~~~~~~~~~~~

``hsr_sample_regs`` holds the 32 samples as 32 entries of 32 bits, {tag, depth},
entry n for sample n. It has a read and a write port per lane, and one 256-bit
port for fill writes and evict reads that moves word pair p (entries 8p to
8p+7). Every entry has its own clock gate, enabled when a lane or a fill writes
it. Two writes never meet on one entry, because the lanes in C belong to one
issue cycle and hence to distinct samples, and a fill arrives only while no pair
is in flight.

Swap timing
~~~~~~~~~~~

The tile requests a swap only after its last write has been made, as the
interface specification sets out under Swaps. If ``fill_grant`` is seen at edge
t, evict beats leave at t+2 to t+5 in word-pair order 1, 0, 3, 2 and fill beats
arrive from t+6 in order 0, 1, 2, 3. The store sees the evict beats one cycle
later through the spine and reads the fill beats in the same four cycles, so no
bank is written and read at once:

=====  =================  ===========  ===============  ===========
cycle  evict written      banks        fill read        banks
=====  =================  ===========  ===============  ===========
1      words 2 and 3      2, 3         words 0 and 1    0, 1
2      words 0 and 1      0, 1         words 2 and 3    2, 3
3      words 6 and 7      2, 3         words 4 and 5    0, 1
4      words 4 and 5      0, 1         words 6 and 7    2, 3
=====  =================  ===========  ===============  ===========

Because the request follows the last write, that write lands at least four
cycles before the first evict read, and the evict port always reads final values.
The forward into the evict read port that the architecture names can then never
fire, and the tile may leave it out. A tile that raised its request earlier to
shorten the row change would need it.

The row change at LANES = 4 follows from this timing. All eight tiles finish a
row together, because every entry of the row names all of them:

==================================================  ======
step                                                cycles
==================================================  ======
last issue to its write in C                        4
request flop, spine, store grant, spine             4
seven later grants, four cycles apart               28
last grant to the last fill beat (t to t+9)         9
fill beat registered, first issue of the new row    2
==================================================  ======

That gives about 47 cycles, which we round to 48. At the end of a screen tile
every tile first evicts alone and then fills alone for the next screen tile's
row 0, and that change costs about 80 cycles.

Internal interfaces of hsr_top
------------------------------

The top's units meet at the signals below. Every unit runs on ``core_clk`` with
the synchronised core reset ``rst_n`` (active low, synchronous), except the APB
side of ``hsr_apb_regs``.

Screen-tile start (``hsr_prim_in`` to ``hsr_sample_store``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======  ==========================================================
signal             width   meaning
=================  ======  ==========================================================
start_valid        1       the first record of a screen tile is waiting
start_buffer       1       its buffer (screen tiles use buffers 0 and 1 in turn)
start_load         1       load (1) or clear (0)
start_same         1       ``prim_same`` of the first record
start_ready        1       the store starts the screen tile in this cycle
=================  ======  ==========================================================

``start_ready`` is high when the buffer is free, the other buffer is also free
if ``start_same`` is 1, and the core holds a CLEAR value. The store captures
the clear value for the buffer in the same cycle. ``hsr_prim_in`` accepts the
first record only in a cycle where the start is taken.

Buffer state (``hsr_sample_store`` to the classifiers and the APB side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  =========================================================
signal              width   meaning
==================  ======  =========================================================
buffer_state        4       [1:0] buffer 0, [3:2] buffer 1: 0 free, 1 filling,
                            2 working, 3 draining
==================  ======  =========================================================

A buffer is working once its load or clear is complete and all 64 of its
summaries are written. The classifiers start a screen tile's row 0 only when its
buffer is working.

Summary write (``hsr_sample_store`` to ``hsr_summary``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  =========================================================
summary_wr_valid    1       write one micro-tile's bounds
summary_wr_buffer   1       buffer
summary_wr_mt       6       micro-tile number
summary_wr_zmin     24      smallest depth of the micro-tile
summary_wr_zmax     24      largest depth of the micro-tile
==================  ======  =========================================================

One write a cycle at most. A load writes each micro-tile's bounds once its
eighth word has arrived. A clear writes all 64 with the clear depth.

Pair bus (``hsr_dispatch`` to the tiles, through ``hsr_spine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  =========================================================
bus_pair_valid      8       an entry for tile t
bus_pair_accept     8       verdict for tile t, accept (1) or ambiguous (0)
bus_pair_end        1       the entry is the end of a screen tile (valid to all 8)
bus_pair_record     256     primitive record
bus_pair_tag        8       tag
bus_pair_row        3       micro-tile row
bus_pair_buffer     1       buffer
bus_pair_credit     8       a credit back from tile t
bus_stat_pairs      4       number of pairs (not end entries) sent in this cycle
==================  ======  =========================================================

``hsr_dispatch`` keeps two credits per tile and sends an entry only when every
tile that the entry names has a credit. It pulses ``retire`` to ``hsr_prim_in``
when it sends an end entry, which frees the oldest screen tile's records in the
primitive store.

Fill and evict (``hsr_sample_store`` and the tiles, through ``hsr_spine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's ``fill_``, ``evict_`` and ``pair_flushed`` ports, one set per tile,
meet the store after one spine register stage each way. The store grants one
swap at a time and reserves all four banks for the four cycles in which that
swap's evict beats arrive. In each of those cycles it writes one evict beat to
two banks and reads one fill beat from the other two (bank = word % 4). When all
eight tiles have flushed, the oldest working buffer drains.

Counters and status (to the core side of ``hsr_apb_regs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ======  =========================================================
bus_stat_pairs      4       from ``hsr_dispatch``
tile_issued         8x3     each tile's ``pair_issued``, after the spine
queue_empty         1       from ``hsr_queue``
buffer_state        4       from ``hsr_sample_store``
clear_value         32      to ``hsr_sample_store``: the CLEAR value the core holds
clear_held          1       to ``hsr_sample_store``: the core holds a CLEAR value
==================  ======  =========================================================

Clocks, resets and test
-----------------------

=============  =========  =====================================================
clock          period     use
=============  =========  =====================================================
``core_clk``   888.8 ps   everything but the APB slave (1.125 GHz)
``apb_clk``    10 ns      the APB slave, asynchronous to ``core_clk``
=============  =========  =====================================================

=========  ===========  =============  ========================================
mode       ``scan_en``  ``scan_mode``  clocks
=========  ===========  =============  ========================================
func       0            0              as above
shift      1            1              both at 10 ns
=========  ===========  =============  ========================================

``core_clk`` has one tree from its pin in the corner quadrant to the top's
registers, the SRAM clock pins and the eight tile clock pins. The SRAM clock
pins hang on the register tree rather than a tree of their own. Each tile has
its own tree inside, and the top's tree balances the tiles' flops through the
insertion delay in the tile's Liberty. ``apb_clk`` has a small tree beside the
APB pins. Clock gates are the wrapper ``hsr_clock_gate`` around the kit's ICG
cells, with their scan enable on ``scan_en``.

The flow splits each clock gate before the tree into copies of at most 16
registers, placed by location, which share the original's clock, enable and
test enable. A gate over a thousand registers would otherwise need three levels
of buffers below it, which put its own clock pin 150 ps ahead of the registers
that launch its enable. The tile's tree is built on the port's net alone, so
every copy drives its registers directly. At the top, the tree builder would
hang the tiles and memories on a tree of their own, so their clock pins come
off before the tree. The memories go back on the nearest register leaf, and
the tiles get a branch from the root, one buffer for each arm and one beside
each tile. Delay buffers then go on the early side until the tiles' flops,
one Liberty insertion delay after their pins, stand within 20 ps of the mean
arrival at the top's registers, as the run record on the top's clock trees shows.

Each reset pin goes through a two-flop synchroniser (``hsr_reset_sync``) in its
own domain. Both assertion and release therefore take effect two to three
cycles after the pin changes. In ``scan_mode`` the synchroniser is bypassed and
the pin drives the reset directly. All other flops reset synchronously, because the kit's scan flops
have no reset pin. The tile registers ``core_rst_n`` at its pin once more. The
ready and valid outputs and ``apb_pready`` are gated by the synchronised reset
after their port flops. Both inputs of that gate come from flops of the port's
own domain, so the gated outputs are ordinary register-to-port paths and need
no timing exception.

The two clocks meet only in ``hsr_apb_regs``. Every crossing is a request and
an acknowledge, each through a two-flop synchroniser (``hsr_sync``), and the
data that goes with them is held from before the request until after the
acknowledge. The core's reset state crosses into ``apb_clk`` the same
way. After either reset the APB side sends CLEAR to the core again. A core reset
clears ``clear_held``, which rises once the value arrives, and an APB reset
leaves it as it is.

Every flop except the synchronisers' own is on a scan chain. Chains stay inside
one clock domain and never cross a tile's boundary, which gives 19 chains at the
top: two per tile, two for the top's core registers and one for the APB
registers. Because a chain never leaves its own clock tree, no lockup latch is
needed. At the planned sizes a tile has about 3,800 flops (1,900 per chain) and
the top's core domain about 4,600 (2,300 per chain). One load then takes about
23 us at the 10 ns shift clock.

Throughput
----------

The throughput workload streams screen tiles of 64 primitives, each covering the
whole screen tile with every pair ambiguous. Peak is 8 * LANES sample tests a
cycle. In one row a tile takes 64 full pairs of ceil(32 / LANES) cycles. A row
change costs about 48 cycles and the change to the next screen tile about 80
(see the tile's swap timing), so a screen tile takes 8 * 64 * ceil(32 / LANES)
+ 7 * 48 + 80 cycles for 16,384 tests per tile. The architecture's rounder count
of 40 cycles per row, with no separate screen-tile change, is shown beside it.

=========  =====  =========  =======  ============  ===========  ==========
LANES      peak   cycles     cycles   per row,      per screen   model
                  per pair   per row  40-cycle      tile         estimate
                                      change
=========  =====  =========  =======  ============  ===========  ==========
3          24     11         704      91.8%         90.3%
4          32     8          512      92.8%         90.8%
5          40     7          448      83.9%         81.9%
5, packed  40     6.4        410      91.1%         88.7%
=========  =====  =========  =======  ============  ===========  ==========

For example at LANES = 4 a screen tile takes 4,096 + 336 + 80 = 4,512 cycles,
and 16,384 / (4 x 4,512) = 90.8%, against the target of 87.5%. LANES = 3 and 4
meet the target. LANES = 5 does not, because a full pair uses only 32 of its 35
lane slots, unless issue packs two pairs into one cycle, and that change needs
its own review before LANES = 5 can be chosen. The reference model's estimate
(``model/throughput.py``) goes in the last column. It has not been run yet.

The classifiers need 4 cycles per record and row against the tiles' 8, and the
record store port sees 64 writes and 2 x 512 reads in about 4,500 cycles, which
is about 24% busy. Neither limits the workload.

Primitives that cover only some columns leave the other tiles idle, because
dispatch keeps submission order. When one half of the primitives covers columns
0 to 3 and the other half columns 4 to 7, every micro-tile still gets 64 pairs
but half the tiles wait at any time, and throughput falls to about 48%. This is
a known limit of the ordering that the requirements fix. The top bench run
"split" reports it.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the top's registers. After
the external delay and the 27 ps setup uncertainty (300 ps for APB), each port
group has this much of the cycle inside the block:

==================================  ========  =========  ======================
ports                               external  cycle      inside the block
==================================  ========  =========  ======================
``prim_``                           311 ps    888.8 ps   888.8 - 311 - 27 = 550.8 ps
``depth_ld_``, ``depth_st_``        400 ps    888.8 ps   888.8 - 400 - 27 = 461.8 ps
``vis_``                            445 ps    888.8 ps   888.8 - 445 - 27 = 416.8 ps
``apb_``                            4 ns      10 ns      10 - 4 - 0.3 = 5.7 ns
==================================  ========  =========  ======================

The tightest budget, 416.8 ps at visibility, holds a clock-to-output, the reset
gate and the wire to the pin, and little else. Every port is therefore
registered beside its pin, and those registers must stay close to the mean
clock arrival, because any skew of a port register comes straight out of its
budget. Minimum input delays are 0 ps, and the input paths and the SRAMs' 50 ps
hold need hold buffers, about 1,100 of them, which are counted in the top's
cells. The kit's SRAM models are typical only (0.7 V, 25 C), so every SS or FF
figure on an SRAM path, that hold time included, is an estimate.

Each tile's insertion delay is held to 200 ps at SS. The top's tree reaches a
tile's clock pin that much earlier than its own registers. At 5% OCV the tile's
own tree then costs at most 10 ps on a path between the hub and a tile.

A path from the hub to a far tile is about 300 um, about 100 um to the arm's
spine register stage and 200 um beyond it. The spine register stage is planned
from the start, so each leg is a flop, buffers and wire, and neither the
credit check at the hub nor the store's bank selection shares a cycle with the
long wire. Its extra cycle each way is counted in the credit loop and in the
swap timing above.

Tile port budgets
~~~~~~~~~~~~~~~~~

A tile port's budget is the part of the cycle that the top spends outside the
tile. It counts from the mean clock arrival at the tile's own registers, as the
top's budgets count from the top's. On an input it holds the top's launching
register or port and the buffers and wire to the tile pin. On an output it
holds the wire and logic from the pin to the top's capturing register, that
register's setup time and its clock offset from the tile's registers. The tile
keeps the rest of the cycle, less the 27 ps uncertainty.

=============  =====================================  ==========================================
interface      tile ports                             top side of the path
=============  =====================================  ==========================================
pair bus       ``pair_valid``, ``pair_end``,          spine register, buffers and wire to the pin
               ``pair_accept``, ``pair_record``,
               ``pair_tag``, ``pair_row``,
               ``pair_buffer``, ``pair_column``
pair status    ``pair_credit``, ``pair_issued``,      pin to the spine register
               ``pair_flushed``
fill           ``fill_grant``, ``fill_valid``,        spine register to the pin
               ``fill_pair``, ``fill_data``
evict          ``evict_*`` and the swap request       pin to the spine register
               ``fill_req*``
scan in        ``scan_in``                            40% of the cycle before the top's pin, then
                                                      its buffers to the tile
scan out       ``scan_out``                           wire and any buffers to the top's pin, then
                                                      40% of the cycle after it
reset          ``core_rst_n``                         in func the core reset synchroniser's last
                                                      stage and the reset tree, in shift 4 ns
                                                      before the top's pin, the bypass and the
                                                      tree
=============  =====================================  ==========================================

We measured the top's side on the routed top of run 84 with OpenROAD's STA at
SS, with the tiles timed by their Liberty and the top's own parasitics, in both
modes of these constraints. Arrival and required times were read at every tile
pin. Each tile's mean register arrival comes from flat timing of the same run,
where it falls 139.6 ps after the tile's clock pin. The latest of the eight
tiles gives each group of ports its figure, and the maximum budget is that
figure plus a margin of 30 ps, rounded up to 10 ps (all in ps):

==============================================  ========  =======  =======
ports                                           latest    max      max
                                                at SS     func     shift
==============================================  ========  =======  =======
``pair_valid``, ``pair_end``, ``pair_accept``,     487.3      520      520
``pair_buffer``
``pair_row``, ``pair_column``, ``pair_tag``        548.4      580      580
``pair_record``                                    661.5      700      700
``fill_grant``                                     434.0      470      470
``fill_valid``, ``fill_pair``                      587.4      620      620
``fill_data``                                      679.6      710      710
``scan_in``                                        698.8      730    4,380
``core_rst_n``                                     717.7      750    4,880
``pair_credit``, ``pair_issued``,                  260.8      300      300
``pair_flushed``
``fill_req``, ``fill_req_fill``,                   265.8      300      300
``fill_req_mt``, ``fill_req_buffer``
``evict_pair``, ``evict_mt``, ``evict_buffer``     432.1      470      470
``evict_valid``                                    659.7      690      690
``evict_data``                                     520.0      550      550
``scan_out``                                       677.0      710    4,360
==============================================  ========  =======  =======

The margins cover the change in the top's routing and clock tree from one
build to the next.

The minimum delay is 20 ps on the pair, fill and reset inputs, and 0 ps on the
scan inputs and every output. Each pair and fill input is launched by a spine
register, and the reset by the core reset synchroniser's last stage in func or
the top's pin through the bypass in shift, and each reaches the tile through
the top's buffers. Flat timing of run 84 at FF finds the earliest pair and fill
data 46.9 ps after the tile's mean register clock (``fill_data[216]`` of tile
2), though only at the pins that enter the tile through its input buffer
directly; where run 84's tile had a hold buffer in front of the input buffer,
and at the scan and reset inputs, the earliest arrival at the pin was not
measured. The minimum sets how much hold the tile repairs inside itself. It
does not enter the tile's Liberty, whose hold checks at the input pins hold
the top to the tile's real requirement, so any pin that the top brings in
earlier is repaired and judged at the top, and flat timing checks the
boundary. With 0 ps, the tile's clock stage put 925 hold buffers on the pair
and fill inputs (run 93), and the pair record inputs then missed setup at SS.
A tile's scan input comes from the previous tile's scan output, a path that
was never measured, so it keeps 0 ps. In func the tile times no setup from
``scan_in``, because it reaches only the SI pins of its chain's first flops,
which take SI only with ``scan_en`` high. Against its 730 ps budget that setup
left the hold repair no room on those SI pins (run 103). Hold from
``scan_in`` is checked in both modes, and setup in shift.

A budget per group of ports, rather than one per interface, keeps the tile
from spending its own cycle on a margin that only the slowest pins of the top
need. With one budget of 700 ps on the pair bus, ``pair_valid`` reached the
arrival gate's enables 17.4 ps late on run 89's tile, where the top delivers
it 174 ps earlier than ``pair_record``.

The clock offsets are part of the figures. On run 84 the registers of tiles 0
to 3 are clocked within 8 ps of the top's register mean of 471.7 ps, but those
of tiles 4 to 7 are 55 to 64 ps earlier, so the right arm sets the input
figures. The top's clock stage balances the tiles as if their flops were
clocked one Liberty insertion delay (181.5 ps) after their pins, which is 42 ps
more than their mean.

The budgets cover delay only. The tile's own sign-off drives every input
through a BUFx2 and loads every output with 5 fF, while on the routed top of
run 84 the evict outputs carry up to 39.0 fF, the scan outputs up to 85.6 fF,
and the reset reaches tiles 4 to 7 with up to 556.5 ps of slew. The top's
sign-off sees that extra delay through the tile's Liberty, and flat timing sees
all of it, but the tile's sign-off does not. This is why flat timing finds
``scan_out[6]`` short by 3.9 ps out of tile 3 and the reset short by 60.3 ps
into tile 7 although both budgets cover the top's side. The scan outputs of
run 84 have no port buffer at the top, because the top's constraints then held
every tile's ``scan_out`` pin at 0. With the pins free, the flow's port
buffering puts a buffer on all 16 of them (a trial on run 84's floorplan).

Sizes
-----

Cells
~~~~~

The first counts below were estimates at LANES = 4, made before synthesis.
The planned counts are now the measured ones, from the flow's synthesis (Yosys
and ABC against the SS libraries, mapped for delay at 888.8 ps), in which each
unit stays a module so that the floorplan can find it. Buffers that placement
adds are not counted.

==================================  ==============  =========================
tile unit                           first estimate  planned, as synthesised
==================================  ==============  =========================
``hsr_pair_buffer``                 1,300           1,364
fill and evict pin registers        700             in ``hsr_tile_ctrl``
``hsr_tile_setup``                  4,500           19,211
``hsr_tile_issue``                  600             2,228
``hsr_lane`` x 4                    10,000          6,181
``hsr_sample_regs``                 7,500           4,037
``hsr_tile_ctrl``                   800             1,178
reset pin register, port buffers    none            67
buffering and hold                  600             added by the flow
tile                                26,000          34,305 (4,398 um²)
==================================  ==============  =========================

At LANES = 4, lane l only ever takes samples 4w + l, so the lanes and the
register file are written for that mapping. Each entry has one write source
and compares only the word bits, each read port selects among eight entries,
and a lane takes its first values and its forward from its own position alone.
Written for any lane count, the same units gave 47,053 cells, with a register
file of 13,789, and that logic could never switch. LANES = 3 and 5 keep the
general form.

The setup is still far over its estimate. It computes the word mask from exact
per-word edge sums and keeps word-0 values and per-word steps for the lanes,
which costs wide carry-save adders in three stages. Synthesised flat, the tile
takes 29,263 cells. Most of the 5,000 cells between the two are the price of
the unit boundaries, which the floorplan needs: about 1,300 buffers on ports
and 1,600 inverters on the flops' inverted outputs that ABC can't fold across
a port. Flattening the setup into the tile alone saves 850 cells.

==================================  ==============  =========================
top unit                            first estimate  planned, as synthesised
==================================  ==============  =========================
``hsr_prim_in``                     1,000           in ``hsr_hub``
``hsr_classify`` x 2                4,800           in ``hsr_hub``
``hsr_summary``                     300             in ``hsr_hub``
``hsr_queue``                       500             in ``hsr_hub``
``hsr_dispatch``                    1,000           in ``hsr_hub``
``hsr_hub``, all of the above       7,600           20,539
``hsr_spine`` x 2                   2,400           4,754
``hsr_sample_store``                2,900           8,297
``hsr_vis_out``                     1,000           4,793
``hsr_apb_regs`` and its core side  900             1,262
reset synchronisers, clock gates    100             47
hold buffers                        1,100           added by the flow
top, without tiles                  16,000          39,692 (5,373 um²)
==================================  ==============  =========================

Synthesised flat, the top takes 38,324 cells. Nearly all of the difference is
the right spine's copies of the registers that both spines take (527 flops
and their output inverters), which the floorplan needs, since each spine's
registers are placed in its own arm. The spines also register each tile's
``pair_issued[1:0]``, which the tile ties low at LANES = 4, and no other logic
that can never switch was found in the top's units.

The hub is synthesised as one unit, because paths between its units were
mapped in pieces when each stayed a module. Kept apart in a trial synthesis,
its per-record classification setup took 9,452 cells, each classifier about
4,300, intake 1,755, dispatch 762, the queue 496, the sequencer 636 and the
summary 101. The setup evaluates every record exactly at the corners of each
row's micro-tiles, which is where a smaller top would have to come from.

Outline
~~~~~~~

We estimate the average cell area from the kit's LEF sizes. A site is
0.054 x 0.27 um (0.0146 um²). A scan flop (SDFHx1) takes 25 sites, an ICG 18,
and the common gates 3 to 14 (INVx1 3, NAND2xp5 4, AOI22xp5 6, XOR2xp5 9, FAx1
14). With about one flop in seven cells, as planned for the tile, the average is
about 10 sites, or 0.145 um².

The tile at 52% utilisation:

* cells 26,000 x 0.145 = 3,770 um²
* core 3,770 / 0.52 = 7,250 um², a square of 85.1 um
* rounded to the grid, 85.05 x 85.05 um (315 rows, 1,575 sites)

The top at 54% over its L-shaped core, which counts cells, macros and tiles:

* cells 16,000 x 0.145 = 2,320 um²
* six 256x128 SRAMs at 16.72 x 84.0 um, 8,427 um²
* two 64x64 and one 128x64 register files, 468 + 281 = 749 um²
* eight tiles at 7,234 um², 57,868 um²
* total 69,364 um², and a core of 69,364 / 0.54 = 128,450 um²
* the box is four thirds of the core, 171,270 um², about 414 x 414 um

The notch is one quadrant, about 207 x 207 um. These were the estimates before
synthesis. The flow sizes both outlines from the synthesised netlist in the
same way. With the measured cells (an average of 0.128 um² in the tile) it
gives the tile a core of 92.448 x 92.340 um at 52% (run 88). The top's box is
the smallest on its 2.16 um grid whose L holds the top's cells, the macros and
the tiles at 54%, and it follows from that tile outline.

Floorplan
---------

The outline is the bounding box with its top-right quadrant cut away for the
setup unit. The three remaining quadrants are the upper arm (TL), the corner
(BL) and the right arm (BR).

===================  ==========================================================
region               contents
===================  ==========================================================
BL, left edge        the four sample SRAMs in two columns with their pins
                     facing right, and the depth and APB pins beside them
BL, bottom           visibility and depth-store port registers, visibility
                     pins on the bottom edge
BL, inner corner     primitive, summary and queue SRAMs, intake, classifiers,
                     queue and dispatch, with the primitive pins on the
                     notch's left and bottom edges next to them
TL                   tiles 0 to 3 in two columns around a vertical spine
BR                   tiles 4 to 7 in two columns around a vertical spine, fed by
                     a horizontal trunk along BR's top edge under the notch
===================  ==========================================================

In each arm, the two tiles of a column are 2 x 85.05 = 170.1 um tall with a
plain channel of at most 12 um between them, which leaves about 25 um of the
207 um quadrant for the spine register stage in TL and for the trunk in BR. The
two columns take 170.1 um of the width and leave about 37 um for the spine
between them. Each arm is about 68% full, while BL holds the SRAMs and the hub
at about 27%. That spare room in BL takes the turns of the buses and the hold
buffers.

The pair, fill and evict buses carry about 800 wires per arm on M6 and M7, with
one register stage where each spine leaves the corner quadrant. At the M7 pitch
of 0.064 um the 800 wires need 51 um of tracks, more than the spine's width, so
they also run over the inner halves of the tiles, which the tiles allow because
they stop at M5. The trunk in BR runs on M6 at the same pitch and spreads over
the upper tiles in the same way.

One hardened tile serves both arms, and both spines are vertical. Every tile is
therefore placed R0, MX, MY or R180 with its pin edge on the spine. A 90-degree turn
would break the fin direction. The tile has about 820 pins on that edge. On M4
at two tracks a pin (0.096 um) they take about 79 um of the 85 um edge.

========  ======================================================================
level     layers
========  ======================================================================
tile      M1 to M5 for signals and the tile's own grid, with straps on M5
top       M1 to M7 for signals, M8 and M9 for the main power straps
========  ======================================================================

The top's main straps on M8 and M9 join the tiles' M5 straps and the SRAMs' M4
power pins. The via stacks down to them block M5 to M7 tracks where they land,
which the spine and the hub's routing must leave room for.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The tile gets 1% (6.3 mV at 0.63 V) and the top 2%. The top's
analysis assumes 6 mW for each 256x128 SRAM and 3 mW for each 1R1W register file,
which is 36 + 9 = 45 mW, or about 71 mA at 0.63 V, all of it in BL. The top's IR
analysis carries each tile's power from the tile's own workload run, as the
sign-off tool does by default for a hardened block.

At each level at most 35% of the cells may be SLVT, while LVT is free. SLVT is
used only where timing needs it.

The register file must sit in one region beside the lanes, within half of the
tile's core area. As synthesised it has 1,024 flops, 32 clock gates and their
write and read selects, 4,069 cells of 714 um², and the 768 cells of the fill
and evict pin registers join it. The region is a column against the pin edge,
from the bottom of the core to the top of the fill and evict pins, so every pin
register stands beside its pin and the lanes sit on its other side. At the
core's density, or at the placement density with the padding its logic gets,
it is 25.06 x 55.35 um, 16% of the core (run 88's floorplan).
