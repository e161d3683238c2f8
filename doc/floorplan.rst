Floorplan
=========

The block is a rectangle of 155.47 x 98.28 um of core (157.63 x 100.44 um of
die, with 1.08 um of margin on every side) and an aspect ratio of 1.58, with the
long edge south. The sixteen lane slices and the global-parity engines fill a
band along the south edge under the ingress pins. The eight accumulator macros
stand in a row along the north edge above that band. The profile store stands
against the east edge, and the descriptor and egress logic sit below it, next
to their pins at the east end of the south edge. Clocks, resets, scan and the
register port enter on the west edge.

All numbers in this document are inputs of the layout scripts (the flow's
settings file) and are held by the floorplan check, which runs in CI on the
placed design.

.. image:: ../runs/layout.png

Regions
-------

=========================== ========================================= ===========================
Region                      Contents                                  Extent (um, core origin)
=========================== ========================================= ===========================
lane band                   ``gen_lane[*]``, ``gen_engine[*]``,       x 0 to 108.81,
                            ``u_local`` (stages 0 to 2)               y 0 to 62.72
accumulator row             eight ``fakeregfile_128x64`` in four      x 0 to 108.81,
                            pairs, merge and write registers in the   y 63.72 to 98.28
                            channels
north-east                  ``fakeram_256x128`` profile store on the  x 108.81 to 155.47,
                            east edge, ``fakeram7_64x28`` dirty state  y 14.04 to 98.28
                            and the flush engine beside the row
south-east                  descriptor queue, dispatcher, egress FIFO x 108.81 to 155.47,
                                                                      y 0 to 14.04
=========================== ========================================= ===========================

Only the macros and the pins are fixed. The placer is free to move every
standard cell, and the regions describe where the connectivity pulls each
group.

Outline
-------

The outline was fixed at RTL freeze so that the lane band starts at 46%
utilization. The band holds 3,140 um2 of standard cells in the scan netlist,
before clock tree and repair (``gen_engine`` 1,890, ``gen_lane`` 925 and
``u_local`` 324 um2 at four engines), which asks for 6,826 um2 of band. The band
takes 70% of the core width, snapped to the 0.054 um site, and reaches from the
south edge to one halo below the accumulator row. A core width of 155.47 um
(2,879 sites) gives a band of 108.81 x 62.72 um and 6,825 um2, so 46.0%.

The core height adds the accumulator macro (33.6 um), its halo and the gap to
the north edge. Macros stand on a 2.16 um vertical grid (the least common
multiple of the 0.27 um row and the 0.048 um M4 track, so that the macros' M4
pins fall on tracks). The core top is chosen so that the top of the core minus
33.6 um lies 0.72 to 1.0 um above a grid line. The accumulators, the profile
store and the dirty-state memory then all end less than one halo below the north
edge (gaps of 0.96, 0.24 and 0.48 um), and no short rows are left above them.
Only heights of 98.28 + 2.16k um meet this. At 98.28 um (364 rows) the band's
46% needs a core width of 155.47 um, an aspect ratio of 1.58. The neighbouring
heights, 96.12 and 100.44 um, would need widths of 161.0 and 150.3 um and
aspect ratios of 1.68 and 1.50, so 98.28 um is the height nearest to 1.6.

The rest of the core holds the other 2,318 um2 of cells. The block average is
47.3% (5,458 um2 of cells in the 11,540 um2 that the macros leave free).

Macros
------

Macros are placed by query of their instance names, in R0 or MY only, on the
0.054 um site grid in x and the 2.16 um grid in y, fixed, with a 1 um halo in
which the rows are cut.

The accumulator macros stand in four back-to-back pairs, ordered west to east
by their index {window, half}. Each pair is the global macro in R0 with its pins
facing west and the local macro in MY with its pins facing east. The two macros
of a pair are 0.064 um apart, which is the 0.018 um spacing that their M1 to M3
obstructions need, rounded up to the site grid for the MY macro's origin. The
pairs of window 0 are placed from the west end of the row and those of window 1
from the east end of the band, and the centre channel takes what is left
between them. The row reads, west to east:

============================= =========
Item                          Width (um)
============================= =========
channel                       8.05
pair {window 0, half 0}       16.78
channel                       8.0
pair {window 0, half 1}       16.78
centre channel                9.62
pair {window 1, half 0}       16.78
channel                       8.0
pair {window 1, half 1}       16.78
channel                       8.0
============================= =========

Each 8 um channel leaves 6 um of rows between the halos for the merge,
forward and write registers of the two macros that face it. The centre channel
leaves 7.6 um and lies over the stage 2 root, whose row delta rises north to all
four pairs.

The profile store stands against the east edge in R0, so its pins face west
towards the accumulator row and the lane band. The dirty-state memory stands
in R0 at the north edge, midway between the accumulator row and the profile
store.

Pins
----

Signal pins are on M5 (south) and M4 (west), 0.024 um wide and 0.24 um deep,
each centred on a routing track.

======= ==================================================== =============================
Edge    Order                                                Pitch
======= ==================================================== =============================
south   for lane 0 to 15, west to east: ``ing_tdata[32i]``   lane band: 33 pins in each
        to ``ing_tdata[32i+31]`` (new slice, then old        6.80 um lane slice, 0.206 um
        slice), then ``ing_tuser[i]``. Then ``ing_tvalid``,  east of it: 232 pins in
        ``ing_tready``, ``ing_tlast``, ``dsc_valid``,        46.66 um, 0.201 um
        ``dsc_ready``, ``dsc_data[0:63]``, ``egr_tvalid``,
        ``egr_tready``, ``egr_tlast``, ``egr_tdata[0:127]``,
        ``egr_tuser[0:31]``
west    north to south: ``cfg_clk``, ``cfg_rst_n``,          112 pins in 98.28 um,
        ``cfg_req``, ``cfg_write``, ``cfg_ack``,             0.877 um
        ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``, then
        ``core_clk``, ``core_rst_n``, ``scan_en``, then
        ``scan_in[c]`` and ``scan_out[c]`` for c = 0 to 15
======= ==================================================== =============================

Each lane's 33 pins lie within the x range of its own slice of the band, so the
stage 0 registers of a lane can sit under its pins. The south pitch is about
4.2 M5 tracks (0.048 um). Every pin is centred on a track of its layer, so
the 760 south pins stand 4 or 5 tracks apart (0.192 or 0.24 um), well clear of
the layer's 0.018 um spacing.

Layers
------

Signals route on M2 to M7 (clocks on M4 to M7), and cell pins are on M1. M8 and
M9 carry only the supply mesh.

Power grid
----------

================ ========== ================= ======================================
Layer            Width (um) Pitch (um, a net) Role
================ ========== ================= ======================================
M1, M2           0.018      0.54              rails along the rows
M5 (vertical)    0.12       2.7               straps, VSS 0.192 um west of VDD
M6 (horizontal)  0.288      2.7               straps, VSS 0.384 um south of VDD
M7 (vertical)    0.288      8.0               straps that join M6 to M8
M8 (horizontal)  2.0        8.0               mesh, VDD and VSS alternating every 4 um
M9 (vertical)    2.0        8.0               mesh, VDD centred at x = 2 + 8k um
================ ========== ================= ======================================

M6 and M8 both run east-west and never cross, so the M7 straps join them. The
M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, which
the ASAP7 deck needs for V6 and V8 spacing. The macros join the grid where the
core M5 straps cross their M4 supply pins, and every M4 supply stripe of every
macro must carry at least one via. A strap that overlaps the end of a stripe by
less than a via's width gets no via there (the grid stage warns), and the
stripe is then fed through its other crossings.

The DPU feeds the block from its bump array, taken as one point a rail on a
40 um square pitch with VSS offset by half a pitch in both axes. The points lie
on the M9 straps: VDD at (10 + 40i, 12 + 40j) um, 12 points, and VSS at
(30 + 40i, 32 + 40j) um, 8 points (die coordinates). The power-grid stage lists
them, with their layer, for the sign-off configuration's power sources, and
stops when a point misses an M9 strap of its net.

The straps were sized by static analysis of the placed design with those points
as sources, the specification's macro powers (24.5 mW for the ten macros) and
the logic at the SS corner at a uniform switching activity. M8 and M9 take the
extraction rules' resistance. VSS limits the grid, because it has 8 feed points
against the 12 of VDD.

=============================================== ======= ======== ========
Grid                                            Power   VDD drop VSS drop
=============================================== ======= ======== ========
M5 and M6 at 5.4 um, mesh 1.6 um, activity 0.2  41 mW   1.60%    2.19%
M5 and M6 at 2.7 um, mesh 2.0 um, activity 0.2  41 mW   0.74%    1.20%
M5 and M6 at 2.7 um, mesh 2.0 um, activity 0.3  46 mW   0.77%    1.24%
=============================================== ======= ======== ========

The drops are estimates (``make ir-estimate``, with ``ACTIVITY`` for the
activity). They rest on a uniform activity and on macro powers that the memory
models do not carry. The sign-off figure comes from the workload's activity at
the typical corner.

Taps
----

Tap cells (``TAPCELL_ASAP7_75t_L``) stand at both ends of every row segment
and every 25 um along it, within the kit's 30 um distance.

Scan
----

Every flip-flop except those of the two reset synchronizers is swapped for
``SDFHx1`` of its own threshold voltage after the floorplan. Its ``QN`` keeps
the polarity of the ``DFFHQNx1`` it replaces, and ``SE`` joins ``scan_en``.
After the first global placement the chains are stitched by location along
east-west strips of 5.4 um that turn at each end. The ``core_clk`` flops are cut
into chains 0 to 14 of equal length (one flop apart at most), and chain 15
holds the ``cfg_clk`` flops. A chain never ends on the first stage (``meta``) of
a synchronizer. Each chain starts at ``scan_in[c]`` and its last flop drives
``scan_out[c]``. The order is written with the placed design, one line a flop
(chain, position, instance).

Results
-------

=================================== ================================
Figure                              Value
=================================== ================================
lane band starting utilization      46.0%
block average starting utilization  47.3%
placed design area                  62% of the core, macros included
scan chains                         15 of 416 or 417 flops, 1 of 8
global route estimate               19% of the tracks, no overflow
=================================== ================================

Placed timing is recorded in the run records.
