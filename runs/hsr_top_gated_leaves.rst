Top clock stage: clock gates at the memories
============================================

Run 84's sign-off found 22 register clock pins over the 60 ps slew limit at
TT, up to 123.8 ps at u_hub/u_prim_in.skid_record[147]_reg (run record
"make signoff: run through"). We traced them on run 84's 5_2_eco database
with its extraction, in an sta session at TT, which gives the same 22 pins
and the same worst slew. They hang on three leaves of two clock gate
copies::

    leaf                                        at            pins   slew at TT       net: HPWL, routed
    clkbuf_1_1__f_u_hub/u_prim_in.skid_clk_copy2   210.2, 222.5   8    122.6-123.8 ps   39.3 um, 119.0 um (M2 41.4, M3 77.0)
    clkbuf_1_0__f_u_hub/u_prim_in.skid_clk_copy2   210.2, 235.4   6     70.5-71.8 ps    37.8 um, 103.5 um (M2 38.1, M3 65.4)
    clkbuf_1_1__f_u_hub/u_dispatch.record_clk_copy4 180.5, 205.2  8     72.5-75.8 ps    31.5 um,  88.1 um (M3 67.0, M4 17.1)

Neither the drive nor the input explains the slew. Each leaf is a BUFx24,
the two that we traced up to the root have 10.8 to 11.5 ps of slew at
their own input and output, and each drives eight or nine SDFHx1 clock
pins (17 to 24 fF with the wire). The wire is
the cause. Each leaf net is two to three times as long as its spread, on
M2 and M3, with no non-default rule, where the nets above it in the tree
carry the tree's rule and run on M4 and M5.

The reason is where the gate copies stand. The two primary memories of the
hub stand 13 um apart (u_prim_ram0 at x 182.8 to 199.5 um and u_prim_ram1
at x 212.5 to 229.2 um, both from y 172.8 to 256.8 um). The clock stage
splits every clock gate into copies by the location of its registers
(flow/lib/clock_gates.tcl), which knows no macros, and places each copy at
its registers' centre:

- u_skid_gate/u_icg_copy2 stands in the channel between the memories (210.7,
  228.7 um), and most of its registers stand east of u_prim_ram1 (x 230 to
  236 um). Both its leaves stand beside it, and their global routes go up
  M3 to y 260 um, past the memory's top end, along M2 and down again.
- u_record_gate/u_icg_copy4 stands west of u_prim_ram0 (181.0, 199.0 um),
  and eight of its sixteen registers stand in the channel east of it
  (x 200.5 um). The leaf net goes down M3 to y 171.6 um, under the memory's
  bottom end, along M4 and up again.

The clock stage cannot see this, because its placement estimates run
straight through the memory. On such estimates skid_record[147] reads 10.2
ps at TT. On run 84's global routes, read back in an sta session, it reads
149.1 ps, and 23 register clock pins are over 60 ps there.

The change
----------

After the split, the top's clock stage (flow/hsr_top/clock.tcl, "Copies
whose registers lie on both sides of a macro") looks for every gate copy
whose registers lie on both sides of a macro, beside it in x or in y. Such
a copy keeps the registers on one side of the macro's middle, and a new
copy (named with _side and a number) takes the others. Each is placed at
its own registers' centre, and the check repeats until no copy straddles a
macro. On run 84's scan database it added ten copies::

    clock gate u_hub/u_dispatch.u_record_gate/u_icg_copy4: 8 registers on one side of u_hub/u_prim_in.u_prim_ram0.u_macro, 8 on the other
    clock gate u_hub/u_prim_in.u_skid_gate/u_icg_copy2: 2 registers on one side of u_hub/u_prim_in.u_prim_ram1.u_macro, 14 on the other
    ...
    clock gate u_apb/u_request_gate/u_icg_copy2: 5 registers on one side of u_store/u_sample_ram3.u_macro, 4 on the other
    clock gates: 10 copies added at macros

Nine of the ten are at the two primary memories, two of them in the hub's
classify setup, and one is in the APB block at a store memory.

Results
-------

The change ran in the same clock stage trial as the tiles' reset tree (run
record "Top clock stage: the tiles' reset on a buffered tree"), on run 84's
scan database, and then through global routing. A script counted, for
every clock net that drives registers, the nets with a register that its
driver cannot reach by either L-shaped route without crossing a macro:

=======================================================  ============  ============
figure                                                   run 84        this trial
=======================================================  ============  ============
clock stage: such nets behind a gate copy                13            0
clock stage: such nets elsewhere in the tree             14            14
global routes: register clock pins over 60 ps at TT      23            0
global routes: worst register clock pin at TT            149.1 ps      34.5 ps
global routes: skid_record[147], bus_pair_record[165]    149.1, 81.7   10.6, 10.0
=======================================================  ============  ============

The 14 other nets are leaves of the register tree and of the clock gates'
own clock, which put one to five registers behind a macro. None of their
pins was over the limit at run 84's sign-off, and they were left alone. The
same global routing stage on run 84's own clock database, with only the
dont-use change of run record "Top: hold cells on the depth load ports",
had 17 pins over 60 ps at TT (worst 128.0 ps), so the routes alone do not
remove the miss.

The stage summaries of this trial are in the reset tree's record. Each new
copy gets a small tree of its own, which the tree builder balances only
coarsely. The 92 registers that moved to a new copy are clocked from 45.1
ps earlier to 24.7 ps later than in run 84's clock stage (8.8 ps earlier
on average, at SS on placement estimates), inside the tree's spread of
381 ps over its 8,995 sinks. Whether that moved any of the trial's worse
paths at global routing was not traced.

What was not run
----------------

Detailed routing, the routed repair and sign-off's clocks check were not
run on this change, so the figures at TT here are the global routes', read
in an sta session with the flow's own parasitics, not sign-off's.
