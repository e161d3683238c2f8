Compact derivative: floorplans
==============================

One floorplan of the compact derivative was laid out, from the twice-patched
RTL synthesized by release 1.4's script (32,057 cells, equal byte for byte to
revision 2's synthesis of ``g1125``). It met every target at its first
sign-off, so no second floorplan was tried.

Floorplan 1
-----------

Core 144.882 x 89.64 um (die 147.042 x 91.80 um, 13,498.5 um2, aspect 1.60),
lane band at 70% of the core width, accumulator channels of 6.8 um, profile
store in R0 against the east edge with 16 rows under it, pins at the released
rule, the die 4 um lower on the bump array (VDD at (10 + 40i, 8 + 40j) um),
placement density 0.70, spares at a 16 um pitch. The floorplan document
derives each number.

The placed design was judged against the released ``g1125`` at the placement
stage's global route and at the routing stage:

==================================== ======================== ========================
Figure                               Floorplan 1              Released ``g1125``
==================================== ======================== ========================
lane band, block at the start        57.5%, 56.8%             46.2%, 45.5%
placement, setup WNS (ideal clocks)  +2.3 ps                  +44.3 ps
placement estimate of the tracks     22.6%, no overflow       19.3%, no overflow
tightest area                        133% at (79.8, 74.1) um  133% at (34.2, 94.6) um
share of the die above 100%          3.6%                     3.0%
clock tree, setup WNS                +28.7 ps                 +52.1 ps
routing stage's global route         24.0%, no overflow       20.1%, no overflow
global route wire length             333,467 um               342,875 um
after route repair, setup, hold      +39.7 ps, +5.2 ps        +48.3 ps, +8.1 ps
router, antenna violations           0, 0                     0, 0
after the ECO stage, setup, hold     +46.1 ps, +8.3 ps        release 1.4's
==================================== ======================== ========================

The placement's worst path was the reset path from ``core_rst_n`` to
``dsc_ready``, which crosses the die from the west pin to the east end of the
south edge. Its buffering was still the first repair's (two ``load_slew``
buffers), and the repair after the clock tree, which aims at the kept setup
slack, took it to +88.4 ps at sign-off. The tightest area lies over the pair
{window 1, half 0}, where the stage 2 row delta rises north to the pairs of
window 1 on M5 to M7; the released layout's lies over the pair {window 0,
half 1} for the same reason. The layout picture shows no region without
free tracks, and the strip under the profile store holds the egress output
stage with its wires (``runs/layout_compact_egress.png``).

Before the flow was run with the spare stage, one trial took the same placed
design without spares to a routed layout (setup +44.7 ps and hold +7.4 ps
after routing, 0 router violations), which showed that the outline routes.

Sign-off
--------

Run ``build/g1125-compact/signoff/record`` (``--record``) gave
``SIGNOFF PASS lrc_updater-g1125-compact: 29 passed; not applicable: frozen,
antenna, levels, faults, record``. The layout was built twice from the same
inputs and gave the same final DEF (80c23ea0c7f07d99...) and the same views.
Its figures are tabled against release 1.4's ``g1125`` in the run record
"Release 1.7".
