Tile placement: the register-file region
========================================

The register file is placed in one region along the bottom of the core,
under the lanes, with a height that gives it the same density as the rest of
the tile. The region is meant to be inclusive: every register-file cell stays
inside, and other cells may enter.

What we saw
-----------

Global placement kept the register file inside its region, but it also left
377 cells of other units there (the evict read mux sits on the register file's
outputs). Detailed placement then stopped::

    [INFO GPL-0015] Region area:                  3171.675 um^2
    [INFO GPL-0019] Utilization:                    62.096 %
    [INFO DPL-0034] Detailed placement failed on the following 81 instances:
    [ERROR DPL-0036] Detailed placement failed.

The legaliser treats every region as a fence that keeps non-members out, so it
could not place the other cells where the global placer had put them, and the
rows around the region edge filled up. The failing cells were those cells and
repair buffers that ``repair_design`` had put on register-file nets.

Fix
---

Before every legalisation the flow adds to the region's group the cells that
lie inside the region and belong to no group (``claim_region_cells`` in the
floorplan helpers). They are then legalised in place, and the register file
itself still may not leave the region. On the tile RTL this claims about 450 to
560 cells per run, and detailed placement passes with a largest displacement of
1 um.

======================  ================  ================
stand-in, 4 threads     before            after
======================  ================  ================
detailed placement      failed, 81 cells  legal
other cells in region   377               joined the group
======================  ================  ================

The floorplan check holds every cell of the register file's group inside the
region and the region within half of the core.
