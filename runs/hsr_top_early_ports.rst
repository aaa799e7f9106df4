Top constraints: port limits in shift and for the scan pins
===========================================================

The early sign-off check reads the top's SDC in both modes on the placed
database and holds every port delay to a ``[[timing.port]]`` limit. The locked
limits give the port budgets for func only, and nothing for the scan pins.

What we saw
-----------

The first early run failed in ``sdc`` on every port that has a delay but no
limit in its mode::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
    fail input_delay/shift: apb_paddr[2], apb_paddr[3], apb_paddr[4] and 54 more: no [[timing.port]] gives input_ns ...
    fail output_delay/shift: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 31 more: no [[timing.port]] gives output_ns ...

With trial limits for these ports, an outside delay of 0 on the scan inputs
still failed (``max above 0``).

Fix
---

The SDC now gives every port in shift the tester's 40% of the 10 ns cycle
(4 ns), and the scan pins 40% of their own clock in func too (355.5 ps on
``core_clk``, 4 ns on ``apb_clk``). The reset pins keep an outside delay of 0
in func, where their only paths are the bounded ones into the synchronisers,
and the check accepts that. The top's configuration now has two more port
entries:

.. code-block:: toml

    [[timing.port]]
    name = "scan_*"
    modes = ["func"]
    input_ns = [0.0, 0.355]
    output_ns = [0.0, 0.355]

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 4.0]
    output_ns = [0.0, 4.0]

A copy of the configuration with these entries, kept in the build folder and
run on the same database, passed every early group.

==================  ==========================  ==========================
early run           SDC and limits as locked    revised SDC, two entries
==================  ==========================  ==========================
lock                pass                        pass
placement (taps)    pass                        pass
constrained         pass, 19 items              pass, 19 items
exceptions          pass, 3 items               pass, 3 items
sdc                 fail, 3 of 21 items         pass, 21 items
verdict             SIGNOFF FAIL                SIGNOFF PARTIAL
==================  ==========================  ==========================

The scan outputs of the tiles have no driver until the chains are stitched,
which only an early run accepts.
