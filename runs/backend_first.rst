First clock tree, route and layout sign-off
===========================================

The clock tree, routing, finishing, GDS and hand-off view stages ran for the
first time on the placed database of the first full synthesis, and again on
the placed database built after the RTL and constraint changes of the same
day. The second build is the one that sign-off judged in the end.

Memories on the register tree
-----------------------------

The first tree took the ten memories' clock pins off the clock port before
the tree was built and then tied each pin straight onto the nearest register
leaf net. The leaves were 8 to 42 um from the macros and one leaf took six
memory pins, so the memories were clocked far behind the registers:

::

  Clock core_clk
    405.8 source latency u_accumulator/gen_half[0].u_local/u_macro/rclk ^
   -160.6 target latency u_flush/held_data[73]$_DFFE_PP_/CLK ^

Each memory now gets a buffer of its own beside its clock pins, of the same
cell as the nearest leaf buffer and driven by the net that feeds that leaf, so
that it sits at the depth of the registers around it.

====================================== ============== ==============
Clock tree stage, first placed design  Pins on leaves Own buffers
====================================== ============== ==============
Latest memory clock arrival (ps)       405.8          190
Hold buffers added after the tree      3,612          1,792
Setup WNS of register paths (ps)       -17.4          -17.4
====================================== ============== ==============

Memory pin access
-----------------

The first detailed route ended with 777 markers, all on M4 and M5 at the pin
columns of the westmost and eastmost accumulator macros. The router had
dropped vias onto the 24 nm pin squares, and their M4 enclosure reached the
macro's supply stripes 48 nm inside the edge (shorts with VDD and VSS,
end-of-line and corner spacing). Trial routes that moved the eastmost macro
by 0.162 um cleared its column, which tied the fault to where the pin column
falls on the M5 tracks.

The route stage now puts M3 and M5 routing blockages over every memory pin
column during detailed routing, so pins are entered on M4 from the channel,
and removes them before the database is written. The markers fell from 777
to 12, and detailed routing from 49 s to 9 s.

The 12 that remain lie between the obstructions of the two macros of each
back-to-back accumulator pair, which the floorplan places 10 nm apart on
M1 to M3, where the spacing rule is 18 nm. No net is involved, and the route
stage counts them apart from the router violations. A trial with the east
macro of each pair one site further east removed them, but only a floorplan
change can keep the power grid's macro vias on the moved macros.

Results
-------

====================================== ================ ================
Figure                                 First placement  Second placement
====================================== ================ ================
Clock buffers, core_clk (sinks)        276 (6,118)      234 (6,120)
Tree latency and skew (ps)             180 to 187, 7.8  185 to 191, 6.7
Hold buffers, tree and global route    1,792 and 623    1,734 and 0
Global route overflow                  0                0
Router markers on nets                 0                0
Router markers between macros          12               12
Setup WNS, SS, sign-off (ps)           -11.9            see below
Hold WNS, FF, sign-off (ps)            8.4              see below
Cell area (um2)                        5,951            see below
====================================== ================ ================

The setup miss of the first placement is the ``STALLS`` counter, a 32-bit
increment of ``ing_tvalid`` in the cycle it arrives::

  fail setup/func/SS: -0.011855 ns (at least 0), ing_tvalid to
  u_cfg_regs/stalls[31]$_SDFF_PP0_/D; 4 of 13591 endpoints miss

Not checked here
----------------

Only the timing, layout and deck groups of sign-off ran. The ECO stage ran
once on the first routed design as a test of the script, with nothing left to
mend but the RTL's path. ASAP7 has no antenna rules, so the antenna check and
repair have never acted.
