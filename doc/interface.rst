Brickyard-HSR interfaces
========================

This page is what the block shows at its ports and registers. It is written so
that a testbench can be built from it alone. The macro is ``hsr_top``. Its eight
depth-test tiles are one hardened block, ``hsr_tile``, whose ports are given at
the end because the tile has its own testbench and sign-off.

Every handshake is valid/ready: a word moves on a rising edge of its clock where
both are high. A valid, once raised, stays high with its data unchanged until the
transfer. Ready may change at any time.

Data formats
------------

Screen tile and samples
~~~~~~~~~~~~~~~~~~~~~~~

A screen tile is 32x32 pixels with two depth samples per pixel. Positions are in
1/16 pixel from the screen tile's top-left corner. Sample 0 of pixel (px, py) lies
at (16px+12, 16py+12) and sample 1 at (16px+4, 16py+4), so every sample sits on
the lattice x = 8i+4, y = 8j+4 with i and j from 0 to 63:

* sample 0 of pixel (px, py) is lattice point (2px+1, 2py+1)
* sample 1 of pixel (px, py) is lattice point (2px, 2py)

A micro-tile is 4x4 pixels (32 samples), numbered mt = 8*my + mx with mx and my
from 0 to 7. Its samples are eight 128-bit words. Word w (0 to 7) holds pixel row
py = 4my + w/2 and the pixel columns px = 4mx + 2(w%2) + c for c = 0 and 1. Inside
the word, bits [32k+31:32k] with k = 2c + s hold sample s of column c. The sample
number inside the micro-tile is n = 4w + 2c + s.

A stored sample is 32 bits, {tag[7:0], depth[23:0]}. Tile memory holds a screen
tile as 512 words, word address 8*mt + w, micro-tiles in order.

Primitive record
~~~~~~~~~~~~~~~~

A record is 256 bits. All fields are two's complement.

===============  =========  ==============================================
field            bits       meaning
===============  =========  ==============================================
edge 0 A         [16:0]     17-bit edge coefficient in x
edge 0 B         [33:17]    17-bit edge coefficient in y
edge 0 C         [57:34]    24-bit edge constant
edge 1 A, B, C   [115:58]   same layout as edge 0
edge 2 A, B, C   [173:116]  same layout as edge 0
plane A          [195:174]  22-bit depth slope in x
plane B          [217:196]  22-bit depth slope in y
plane C          [252:218]  35-bit depth constant
plane shift      [255:253]  unsigned 3-bit slope exponent e
===============  =========  ==============================================

Edges are evaluated on the lattice: E = A*i + B*j + C. A sample is covered when
all three E are zero or positive. Triangle setup folds the fill rule into C and
saturates C to 24 bits. Because \|A*i + B*j\| stays below 2^23 for every sample of
a screen tile, the saturated C gives every sample the same coverage as the exact
one.

The depth of a sample at (x, y) = (8i+4, 8j+4) is computed exactly from

    V = (A*x + B*y) * 2^e + C

    z = floor((V + 32) / 64), then clamped to 0 .. 0xFFFFFF

that is, V/64 rounded half up and clamped. The shift e lets setup describe
planes up to 128 times steeper than A and B alone can hold. Setup picks the
smallest e for which A and B fit, and for planes steeper still it saturates A and
B at e = 7. A plane of e = 0 is the plain format of 22-bit slopes.

A new depth passes when it is strictly less than the stored one, so a tie keeps
the earlier primitive. The tag of a record is its index within its screen tile,
from 0. No record gets tag 255, so a screen tile holds at most 255 records. A
sample that no record of the screen tile has written holds tag 255 after a load
and the clear tag after a clear. With a clear tag other than 255, bit 263 of the
visibility beat is therefore set for every micro-tile of a cleared screen tile.

Visibility beat
~~~~~~~~~~~~~~~

===========  ==============================================================
bits         meaning
===========  ==============================================================
[255:0]      tags of the micro-tile's 32 samples, sample n at [8n+7:8n]
[261:256]    micro-tile number mt
[262]        last beat of the screen tile (mt = 63)
[263]        at least one of the 32 tags is not 255
===========  ==============================================================

Top-level ports
---------------

``core_clk`` runs at 1.125 GHz (888.8 ps). ``apb_clk`` runs at up to 100 MHz and
is asynchronous to ``core_clk``. Signals are named by the domain of the clock
they are sampled on.

=====================  ====  ======  ==========================================
port                   dir   width   meaning
=====================  ====  ======  ==========================================
core_clk               in    1       core clock
core_rst_n             in    1       core domain reset, active low
apb_clk                in    1       APB clock
apb_rst_n              in    1       APB domain reset, active low
prim_valid             in    1       a record is offered
prim_ready             out   1       the record is taken
prim_data              in    256     primitive record
prim_load              in    1       first record only: load depth (1) or clear (0)
prim_same              in    1       first record only: same screen tile as the previous pass
prim_last              in    1       this record closes the screen tile
depth_ld_valid         in    1       a depth word from tile memory is offered
depth_ld_ready         out   1       the word is taken
depth_ld_data          in    128     four samples, {tag, depth} each
depth_st_valid         out   1       a depth word for tile memory is offered
depth_st_ready         in    1       tile memory takes it
depth_st_data          out   128     four samples, {tag, depth} each
vis_valid              out   1       a visibility beat is offered
vis_ready              in    1       the pixel dispatcher takes it
vis_data               out   264     visibility beat
apb_psel               in    1       APB select
apb_penable            in    1       APB enable
apb_pwrite             in    1       APB write
apb_paddr              in    8       APB byte address, bits [1:0] ignored
apb_pwdata             in    32      APB write data
apb_prdata             out   32      APB read data
apb_pready             out   1       APB ready
apb_pslverr            out   1       APB error
scan_en                in    1       scan shift enable, 0 in function
scan_mode              in    1       test mode, 0 in function
scan_in                in    19      scan chain inputs
scan_out               out   19      scan chain outputs
=====================  ====  ======  ==========================================

Primitive input
~~~~~~~~~~~~~~~

Records arrive in screen-tile order. The first record after reset, and the first
after a record with ``prim_last``, opens a screen tile. ``prim_load`` and
``prim_same`` are read with that first record only. The record whose tag is 254
closes its screen tile even when ``prim_last`` is low, and the next record opens
a new one.

A screen tile opened with ``prim_load`` = 1 takes its starting depth from tile
memory on ``depth_ld``. One opened with ``prim_load`` = 0 starts from the clear
value, {clear tag, clear depth}, held in the CLEAR register.

The block works on up to two screen tiles at once, in two buffers that it uses
in turn, starting with buffer 0 after a core reset. A buffer is free, filling,
working or draining, as STATUS reports. A buffer whose screen tile is finished
stays working until its own drain starts. The first record of a screen tile waits
(``prim_ready`` stays low) until its buffer is free. When ``prim_same`` is 1 it
also waits until the previous screen tile's buffer is free, that is, until tile
memory has accepted its last ``depth_st`` word and the pixel dispatcher its last
visibility beat. Setup uses ``prim_same`` for the later passes of a screen tile
with more than 255 primitives, so that each pass loads the depth that the
previous pass stored. Without it the two passes could overlap and the second
would start from stale depth.

With its buffer free (and the other one too when ``prim_same`` is 1) and the
CLEAR value held in the core (STATUS bit 5), the first record is accepted within
four ``core_clk`` cycles of being offered.

Depth load
~~~~~~~~~~

For every screen tile opened with ``prim_load`` = 1, in the order they were
opened, the block takes exactly 512 words on ``depth_ld``, word address 0 to 511.
The tag byte of every loaded sample is replaced by 255. Tile memory may offer the
words at any rate. No ``depth_ld`` word of a screen tile is taken before its
first record is accepted.

Depth store and visibility
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once every primitive of a screen tile has been applied, the block sends, in the
order the screen tiles were opened:

* 512 words on ``depth_st``, word address 0 to 511, each sample {tag, depth} as
  it stands at the end of the screen tile
* 64 beats on ``vis_valid``/``vis_data``, micro-tile 0 to 63

The two streams are independent of each other, and either may run ahead. While
one stream is stalled, the other runs on until it is one to two micro-tiles (8 to
16 words, or one to two beats) ahead of it.

Result of a screen tile
~~~~~~~~~~~~~~~~~~~~~~~

For every sample, starting from the loaded or cleared value, the records of the
screen tile are applied in the order they arrived: where the record covers the
sample and its depth is less than the stored depth, the sample becomes {tag,
depth}. The outcome is therefore as if the records were applied one after the
other. Where two records hit one sample on consecutive cycles inside a tile, the
second sees the first's result, and on equal depth the first keeps the sample.

Which pairs are rejected, accepted or tested as ambiguous decides the counters
below but never the result.

APB registers
-------------

The APB slave follows APB3 (no PPROT or PSTRB). ``apb_pready`` comes from a
register, so every access has at least one wait state. Registers in the APB
domain answer in the second cycle of the access phase, except for a CLEAR write
(see `Clear value`_). Registers in the core domain, and CLEAR writes, answer once
the request has crossed to the core and back. That takes at most 12 ``apb_clk``
cycles with ``core_clk`` at speed, counted from the first cycle of the access
phase to the cycle in which ``apb_pready`` is high. The crossings work at any
ratio of the two clocks. A write to a read-only register (CONFIG, STATUS, PAIRS,
TESTS) is ignored and completes without error.

While the core domain is in reset, an access to a core register completes in the
second cycle of the access phase with ``apb_pslverr`` = 1, read data 0, and a
write dropped. An access to an unlisted offset completes the same way. A write to
CLEAR while the core domain is in reset updates the register and completes in the
second cycle without error, and the value reaches the core when the core leaves
reset.

======  =========  ======  ==========  ========================================
offset  name       access  reset       fields
======  =========  ======  ==========  ========================================
0x00    CONFIG     RO      LANES       [3:0] LANES, the lanes per tile, other bits 0
0x04    CLEAR      RW      0xFFFFFFFF  [23:0] clear depth, [31:24] clear tag
0x08    CONTROL    WO      none        [0] write 1 to zero PAIRS and TESTS, reads 0
0x0C    STATUS     RO      0x10        core state, below
0x10    PAIRS      RO      0           pairs sent to tiles, 32-bit, wraps
0x14    TESTS      RO      0           sample tests made by the lanes, 32-bit, wraps
======  =========  ======  ==========  ========================================

CONFIG and CLEAR are in the APB domain. CONTROL, STATUS, PAIRS and TESTS are in
the core domain.

STATUS fields:

======  ==========================================================
bits    meaning
======  ==========================================================
[1:0]   buffer 0: 0 free, 1 filling, 2 working, 3 draining
[3:2]   buffer 1, coded the same way
[4]     the pair queue is empty
[5]     the core holds a CLEAR value
[31:6]  read 0
======  ==========================================================

Bit 5 is 0 from a core reset until the first CLEAR value reaches the core, and an
APB reset does not clear it, so an idle block reads 0x30.

A pair is one primitive against one micro-tile that classification did not
reject. PAIRS counts every accepted or ambiguous pair. TESTS counts the samples
that the lanes test for ambiguous pairs: for each such pair, four for every word
in its word mask (see the tile's ports). Accepted pairs are written without a
test and add nothing to TESTS. A CONTROL write that zeroes the counters wins over
an increment in the same cycle.

Clear value
~~~~~~~~~~~

A write to CLEAR updates the register, and its value crosses to the core. The
write completes (``apb_pready``) once the core has taken the value. A screen tile
takes the value that the core holds when its first record is accepted, and keeps
it to the end, so a write during a screen tile applies from the next one that
opens after the write completes. A screen tile opened while the write is in
progress may get either value.

Classification
~~~~~~~~~~~~~~

The counters depend on the verdicts, so the rule is given exactly. For each
buffer the block keeps, per micro-tile, bounds zmin and zmax of the stored
depth. A load sets them to the minimum and maximum loaded depth of the
micro-tile's 32 samples, and a clear sets both to the clear depth. The records of
a screen tile are classified micro-tile row by row, my = 0 to 7, and within a row
in record order. For a record and micro-tile (mx, my), let the sample box be i
from 8mx to 8mx+7 and j from 8my to 8my+7, and take the four corners of that box:

* Emax and Emin of each edge are the largest and smallest E at the corners
* zlo and zhi are the rounded and clamped depth of the smallest and largest V
  at the corners

The verdict is:

* reject, when some edge has Emax < 0, or when zlo >= zmax
* accept, when every edge has Emin >= 0 and zhi < zmin
* ambiguous, otherwise

After a pair that is not rejected, zmin becomes min(zmin, zlo). After a pair
whose three edges all have Emin >= 0, zmax becomes min(zmax, zhi). The bounds
start again from the load or clear values for every row.

Resets
------

Both resets are synchronised into their own domain, assertion and release alike,
and take effect two to three cycles of their clock after the pin changes. Hold a
reset low for at least four cycles of its clock with the clock running.

``core_rst_n`` alone returns the core domain to idle. Screen tiles in progress
are dropped, with their partial depth-load, depth-store and visibility streams,
and the tile memory side must restart its own. ``prim_ready``, ``depth_ld_ready``,
``depth_st_valid`` and ``vis_valid`` are low from the cycle in which the
synchronised reset takes effect until it ends, so no transfer completes on the
edge where the reset acts. PAIRS and TESTS return to 0. The core drops its CLEAR
value (STATUS bit 5). After release, the APB side sends the register's value to
the core again, and the block accepts no record until it has arrived. APB
accesses to the core registers during the reset complete with ``apb_pslverr``.

``apb_rst_n`` alone returns the APB domain to idle and CLEAR to its reset value.
A transfer in progress is dropped, and ``apb_pready`` is low while the reset is
in effect. The core keeps working throughout and keeps the CLEAR value it holds,
so screen tiles that open during the reset start with that value. After release,
the APB side sends the reset value of CLEAR to the core, where it applies to the
screen tiles that open after it arrives. It reaches the core within 12
``apb_clk`` cycles of the release with ``core_clk`` at speed, and a screen tile
opened before that may get the old value.

The first access after either reset may start in the first cycle after its
release and completes normally (a core register after the core's own release
may first return ``apb_pslverr`` until the core side is seen out of reset).

Scan
----

``scan_mode`` = 1 selects test mode: the reset synchronisers pass the reset pins
through. ``scan_en`` = 1 shifts every chain by one bit per clock edge. Chains are
per clock domain and never cross a tile's boundary:

=============  ======  ==================================
scan_in bits   clock   chain
=============  ======  ==================================
[2t+1:2t]      core    tile t (t = 0 to 7), two chains
[17:16]        core    top-level core registers
[18]           APB     APB registers
=============  ======  ==================================

The reset synchronisers' flops are on no chain.

The depth-test tile (hsr_tile)
------------------------------

Each tile holds one micro-tile at a time. The top sends it pairs in queue order
over the pair bus, and it swaps micro-tiles with the sample store over the fill
and evict buses. Every input is registered at the tile's pins and every output
comes from a flop.

Tile ports
~~~~~~~~~~

================  ====  ======  ================================================
port              dir   width   meaning
================  ====  ======  ================================================
core_clk          in    1       core clock
core_rst_n        in    1       the top's synchronised reset, active low
pair_valid        in    1       a pair or end entry for this tile, one cycle
pair_end          in    1       the entry is the end of a screen tile
pair_accept       in    1       verdict: accept (1) or ambiguous (0)
pair_record       in    256     primitive record
pair_tag          in    8       the record's tag
pair_row          in    3       micro-tile row my
pair_buffer       in    1       buffer of the screen tile
pair_column       in    3       this tile's column mx, constant
pair_credit       out   1       one pair slot freed, one cycle per slot
pair_issued       out   3       ambiguous sample tests issued this cycle
pair_flushed      out   1       an end entry is complete, one cycle
fill_req          out   1       a swap is requested, held until granted
fill_req_fill     out   1       the swap fills a micro-tile (else evict only)
fill_req_mt       out   6       micro-tile to fill
fill_req_buffer   out   1       buffer to fill from
fill_grant        in    1       the swap starts, one cycle
fill_valid        in    1       a fill beat
fill_pair         in    2       word pair p of the beat (words 2p and 2p+1)
fill_data         in    256     word 2p in [127:0], word 2p+1 in [255:128]
evict_valid       out   1       an evict beat
evict_pair        out   2       word pair p of the beat
evict_mt          out   6       micro-tile evicted
evict_buffer      out   1       buffer it belongs to
evict_data        out   256     word 2p in [127:0], word 2p+1 in [255:128]
scan_en           in    1       scan shift enable
scan_in           in    2       scan chain inputs
scan_out          out   2       scan chain outputs
================  ====  ======  ================================================

Pairs and credits
~~~~~~~~~~~~~~~~~

The tile has two pair slots. The top holds two credits per tile after reset,
spends one on every entry it sends (pair or end), and gets one back for every
cycle in which ``pair_credit`` is high. The tile never receives more entries
than it has free slots. The tile applies its entries strictly in the order
received.

For an ambiguous pair, the tile selects the words that the primitive may cover.
Word w is in the word mask when, for every edge, the largest E at the corners of
the word's sample box is zero or positive. The word's box is i from
8mx + 4(w%2) to 8mx + 4(w%2) + 3 and j from 8my + 2(w/2) to 8my + 2(w/2) + 1. An
accepted pair covers the micro-tile by construction and is applied to all 32
samples without reading them. The lanes take the selected words' samples in
order of n, LANES samples a cycle, and a pair never shares an issue cycle with
the next. ``pair_issued`` gives, each cycle, how many samples of an ambiguous
pair were issued. An entry whose word mask is empty still takes one issue cycle.

Swaps
~~~~~

A pair for a micro-tile (buffer, mt) other than the resident one needs a swap.
When every earlier write of the tile has been made, the tile raises
``fill_req`` with ``fill_req_fill`` = 1 and the new micro-tile, and holds them
until it sees ``fill_grant``. At an end entry the tile evicts its resident
micro-tile with ``fill_req_fill`` = 0. A tile with no resident micro-tile at an
end entry raises ``pair_flushed`` without a swap.

If ``fill_grant`` is high at rising edge t, the tile drives its four evict beats,
word pairs p = 1, 0, 3, 2 in that order, in the cycles that begin at edges t+2,
t+3, t+4 and t+5, when it has a resident micro-tile; otherwise ``evict_valid``
stays low. At an end entry ``pair_flushed`` is high with the last evict beat.
The store sends the four fill beats, p = 0, 1, 2, 3 in that order, in cycles that
begin at edge t+6 or later, not necessarily back to back. The tile takes a fill
beat in every cycle in which ``fill_valid`` is high, and starts the pair once all
four have arrived. After that the fill's micro-tile is resident. A micro-tile
that no pair reaches is never moved.

Reset
~~~~~

``core_rst_n`` is registered at the pin, so the tile leaves reset one cycle
after the top. A tile in reset drops its pairs and its resident micro-tile, and
comes out with two free slots and nothing resident.
