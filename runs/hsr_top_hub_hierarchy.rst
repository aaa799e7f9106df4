Top synthesis: which units keep their hierarchy
===============================================

The top is synthesised with the tile as a black box and the nine memories as
macros. Units that stay modules keep their instance path in the database, and
ABC optimises each module on its own, so a path that crosses a kept boundary
is mapped in pieces.

What we saw
-----------

The first run kept every unit of the hub apart (intake, classify sequencer and
setup, both classifiers, summary, queue, dispatch). Timed with ideal clocks
and no wires at SS, its worst path ran from the queue's read register through
the sequencer into classifier 0, 20 cells deep::

    Startpoint: u_hub.u_queue/_908_
    Endpoint: u_hub.u_classify0/_7462_
    ...
    -142.7   slack (VIOLATED)

Fix
---

The hub is now kept as one unit, with the store, visibility, both APB halves,
the two spines and the clock-gate wrapper. Each spine must stay a module,
because flat synthesis would merge the two arms' identical record registers
into one.

====================================  ==============  ==============
synthesis, ideal wires, SS            hub subunits    hub as one unit
====================================  ==============  ==============
worst setup slack                     -142.7 ps       -77.8 ps
failing endpoints                     143             10
cells (memories and tiles included)   41,277          39,803
====================================  ==============  ==============

The worst path that remains starts at the ``prim_valid`` pin. It is the
subject of the placement record.

Cells per unit
--------------

The counts leave the memories and tiles out. Placement adds the port buffers,
the repair buffers and the sizing, and counts the top-level glue with them.

============================  =========  =====================
unit                          synthesis  placed (last top run)
============================  =========  =====================
``hsr_hub``                   20,193     20,963
``hsr_sample_store``          8,310      8,984
``hsr_vis_out``               4,796      4,760
``hsr_apb_regs``, core side   1,248      1,245
``hsr_spine`` x 2             4,754      6,577
top level                     47         2,319
total                         39,348     44,848
============================  =========  =====================

The total is above the 32,000 cells of the top's limits, and far above the
16,000 planned.
