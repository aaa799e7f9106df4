Tile placement: supply pins of repair buffers
=============================================

The first placement of the tile RTL stopped at the supply check that follows
detailed placement::

    unconnected supply pin u_sample_regs/place5026/VDD
    unconnected supply pin u_sample_regs/place5026/VSS
    unconnected supply pin u_setup/place5833/VDD

Global connections are made once, in the power-grid step of the floorplan.
The buffers that timing-driven placement and ``repair_design`` add later have
no supply nets until ``global_connect`` runs again.

Fix
---

The placement stage runs ``global_connect`` after legalisation and before its
checks. The next run passed the supply check, and ``check_power_grid`` found
each net connected.

================================  ============  ============
tile RTL, first revision          before        after
================================  ============  ============
stage reached                     legal, then   3_place
                                  failed check
unconnected supply pins           over 10       0
================================  ============  ============
