Brickyard-HSR specification
===========================

Brickyard-HSR resolves 2x multisampled depth for one 32x32-pixel screen tile at
a time and sends the pixel dispatcher, for every sample, the tag of the primitive
that stays visible. The ports, registers and data formats are in the interface
specification (doc/interface.rst). This page describes how the block is built.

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
if ``start_same`` is 1, and the core holds the CLEAR value. The store captures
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
clear_held          1       to ``hsr_sample_store``: the core holds the current value
==================  ======  =========================================================
