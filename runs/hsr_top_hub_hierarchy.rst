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
into one. The cells per unit are still counted at the level the floorplan
needs.

====================================  ==============  ==============
synthesis, ideal wires, SS            hub subunits    hub as one unit
====================================  ==============  ==============
worst setup slack                     -142.7 ps       -77.8 ps
failing endpoints                     143             10
cells (memories and tiles included)   41,277          39,803
====================================  ==============  ==============

The worst path that remains starts at the ``prim_valid`` pin. It is the
subject of the placement record.
