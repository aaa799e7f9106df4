Tile placement: the scan enable net
===================================

The placed tile of run 11 met the clock, but its design rule report showed
the scan enable still as a single unbuffered net, from the port to the SE pin
of every clock gate of the register file::

    Pin                                        Limit    Slew   Slack
    u_sample_regs/g_entry[15].u_gate/u_icg/SE  320.00  435.26 -115.26 (VIOLATED)
    u_sample_regs/g_entry[31].u_gate/u_icg/SE  320.00  435.21 -115.21 (VIOLATED)

The SDC held ``scan_en`` at 0 by case analysis in every session, and
``buffer_ports`` and ``repair_design`` leave a constant net alone. Once scan is
inserted the same net reaches every flop, so it must be buffered in the flow.

Fix
---

The SDC now holds ``scan_en`` only in the sign-off modes, when a mode is named.
The flow names none, so the net is buffered and repaired like any other, and
the shift paths are timed at the functional clock. The port has no outside
delay, because it changes only between shift and capture. A first try kept
the clock gates ``dont_touch``, and the repair then stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_sample_regs/g_entry\[0\].u_gate/u_icg/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The clock gates are now left free. They are ``ICG*`` cells, which the flow
bars from mapping and repair, so they are neither resized nor replaced, and
all 39 are still in the placed tile.

=========================  =============  =============
same RTL (rev. 6)          run 11         run 12
=========================  =============  =============
slew violations            32 SE pins     0
WNS                        +0.2 ps        -1.7 ps
TNS                        0              -1.7 ps
hold at FF (ideal)         -5.2 ps        -5.3 ps
overflowed tiles (GPL)     0.17%          0.23%
=========================  =============  =============

The one failing endpoint, an evict data output at -1.7 ps, is within the
-44 ps target at placement. The hold figure is that of the pair inputs with
their 0 ps minimum delay and ideal clocks, which the clock tree stage repairs.
