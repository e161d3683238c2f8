Static drop of the power grid
=============================

The first whole sign-off of the routed layout measured 102.1 mW on the
workload at the typical corner, of which 80.4 mW is drawn by the ten macros
(their Liberty clock-pin energy plus the specification's estimates). Both
rails were short of margin and VSS failed:

::

  drop/VDD  1.9313 % (at most 2), 13.5 mV at u_accumulator/gen_window[1].gen_half[0].gen_part[0].u_ram/u_macro (68.926, 81.744)
  drop/VSS  2.7956 % (at most 2), 19.6 mV at u_accumulator/gen_window[0].gen_half[0].gen_part[0].u_ram/u_macro (13.252, 81.36)

That layout was routed on an earlier outline (164.05 um die width), so its
figures are not a direct baseline for the frozen outline.

Cause
-----

The drop map of that run rises from about 4 mV at the southern VSS points to
17 to 20 mV along the west half of the accumulator row. The eight accumulator
memories draw about 12 mA each in a band from y = 64.8 to 98.2 um, while the
nearest VSS points stand at y = 72 um and x = 30 and 70 um. Their current
reached the mesh through one 0.288 um M7 strap a net over each memory, and the
mesh itself gave each net only 25% of M8 and M9.

Fix
---

Each macro now has a grid of its own over it: M5 straps of 0.216 um at
1.35 um, which cross every M4 supply stripe twice as often, and M6 and M7
straps of 0.544 um at 1.888 um that carry the memory current up to M8. The
M8 and M9 mesh went from 2.0 um straps at 8 um to 1.85 um straps at 5.714 um
(40/7 um), the densest pitch that keeps both sets of feed points on straps of
their own net within the 2.0 um width limit and the 1.0 um wide-metal space.
The core M7 straps follow the mesh pitch. The derivation is in the design
description (Floorplan, Power grid).

The grid stage's estimate was recalibrated at the same time. It now uses the
same sheet and via resistances as the extraction rules, 0.7 V, and macro
powers that include the Liberty clock-pin share (8.7, 7.2 and 3.7 mW), where
it used the specification's estimates alone and 0.63 V before. It fails when
a rail exceeds 2%, and it failed on the old grid (3.44% on VSS).

Each step was measured with the estimate on the placed design of the frozen
outline, at a uniform activity of 0.2:

================================================= ======= ======== ========
Grid                                              Power   VDD drop VSS drop
================================================= ======= ======== ========
before: mesh 2.0 um at 8 um, core straps only     95.6 mW 2.17%    3.44%
macro M7 straps 0.544 um at 1.888 um              95.6 mW 1.85%    2.92%
and the mesh at 1.85 um and 5.714 um              95.6 mW 1.55%    2.65%
and macro M5 and M6 straps (kept)                 95.6 mW 1.39%    2.39%
kept, with placement parasitics for the logic     97.4 mW 1.40%    2.39%
================================================= ======= ======== ========

Trials that were not kept, each on top of the kept grid:

============================================================ ======== ========
Trial                                                        VDD drop VSS drop
============================================================ ======== ========
core M7 straps 0.544 um                                      1.36%    2.32%
macro M6 and M7 straps at 1.344 um                           1.30%    2.35%
a second VSS M7 strap of 0.544 um a mesh pitch               1.39%    2.26%
core M6 straps 0.416 um                                      1.38%    2.37%
second VSS M7 strap and core M6 straps 0.544 um              1.38%    2.24%
============================================================ ======== ========

None of these moved VSS by more than 0.15 points, and the last one takes
close to half of M6, so they were dropped. VDD and VSS alternating in M8 and
M9 with a wider VSS strap broke the grid stage (no VSS port and open macro
straps) and was not pursued.

Result
------

The kept grid was placed, taken through the clock tree, routing, ECO and
finishing stages in a separate folder, and sign-off ran its power and IR
checks on that layout:

::

  PASS  power        4 of 4 items passed, 324 s
  FAIL  ir           1 of 2 items passed, 475 s
        fail drop/VSS: 2.2277 % (at most 2), 15.6 mV at u_accumulator_gen_window_0__gen_half_0__gen_part_0__u_ram_u_macro_clock5315 (7.398, 96.66)
  figures: power_mw=101.04

================================ =============== =============== ===============
Figure                           Before          After           Limit
================================ =============== =============== ===============
sign-off power                   102.1 mW (a)    101.0 mW
sign-off drop, VDD               1.93% (a)       1.43%           2%
sign-off drop, VSS               2.80% (a)       2.23%           2%
estimate, placed, VDD            2.17%           1.40%
estimate, placed, VSS            3.44%           2.39%
routing capacity, M5 / M6 / M7   476.8k / 298.4k 442.6k / 266.5k
                                 / 380.6k        / 310.2k
placement global route overflow  0               0
detailed route violations        0               0
finish setup / hold WNS (SS/FF)  +20.4 / +9.1 ps +38.9 / +7.3 ps
================================ =============== =============== ===============

(a) on the earlier outline. The route and finish figures are the flow's own.

VSS still misses 2%, and the worst point has moved from the memory to the
north-west corner, where the memories' clock buffer and the register port
logic sit about 30 um west of the first VSS column. With M8 and M9 at their
width limit, the remaining drop is the spreading of each VSS point's 18 mA
through the mesh, which more metal on M5 to M7 barely changes.

The estimate on the placed design predicts sign-off to within 0.16 points
(VSS 2.39% against 2.23%, VDD 1.40% against 1.43%). On the routed layout
with the sign-off's own instance powers it reads higher (VSS 2.64%, VDD
1.48%), so the estimate on the routed design is pessimistic by about 15% on
VSS.

Not checked
-----------

The sparse partial-update run was not analysed, because sign-off takes its
activity from the workload run alone. Timing, DRC, LVS and antennas of the new
grid were not signed off; only the flow's own route and finish reports were
read. The placement timing of the same grid moved between rebuilds (setup WNS
from -135 ps, on the register port path from ``u_cfg_regs/read_data`` to
``u_cfg_port/read_held``, to +32 ps), and the cause was not found.
