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

The outline, region, macro, pin and grid numbers in this document are inputs
of the layout scripts (the flow's settings file) and are held by the floorplan
check, which runs in CI on the placed design.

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
utilization. In the released layout the band holds 3,139 um2 of standard cells
in the scan netlist, before clock tree and repair (``gen_engine`` 1,890,
``gen_lane`` 923 and ``u_local`` 325 um2 at four engines), which asks for
6,823 um2 of band. The band takes 70% of the core width, snapped to the
0.054 um site, and reaches from the south edge to one halo below the
accumulator row. A core width of 155.47 um (2,879 sites) gives a band of
108.81 x 62.72 um and 6,825 um2, so 46.0%.

The core height adds the accumulator macro (33.6 um), its halo and the gap to
the north edge. Macros stand on a 2.16 um vertical grid (the least common
multiple of the 0.27 um row and the 0.048 um M4 track, so that the macros' M4
pins fall on tracks). The core top is chosen so that the top of the core minus
33.6 um lies 0.72 to 1.0 um above a grid line. The accumulators, the profile
store and the dirty-state memory then all end less than one halo below the north
edge (gaps of 0.96, 0.24 and 0.48 um), and no short rows are left above them.
Only heights of 98.28 + 2.16k um meet this. At 98.28 um (364 rows) the band's
46% needs a core width of 155.47 um, an aspect ratio of 1.58. The neighbouring
heights, 96.12 and 100.44 um, would need widths of 161.0 and 150.2 um and
aspect ratios of 1.68 and 1.50, so 98.28 um is the height nearest to 1.6.

The rest of the core holds the other 2,362 um2 of cells. The block average is
47.7% (5,501 um2 of cells in the 11,540 um2 that the macros leave free).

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

================ ========== ================= ==========================================
Layer            Width (um) Pitch (um, a net) Role
================ ========== ================= ==========================================
M1, M2           0.018      0.54              rails along the rows
M5 (vertical)    0.12       2.7               straps, VSS 0.192 um west of VDD
M6 (horizontal)  0.288      2.7               straps, VSS 0.384 um south of VDD
M7 (vertical)    0.288      5.714             straps that join M6 to M8
M8 (horizontal)  1.85       5.714             mesh, VDD on every bump row
M9 (vertical)    1.85       5.714             mesh, VDD on every bump column
================ ========== ================= ==========================================

Over each macro the core M5 to M7 straps give way to a denser macro grid,
because the accumulator memories draw about 12 mA each through a region that
one core M7 strap a net would otherwise lift to the mesh.

================ ========== ================= ==========================================
Layer            Width (um) Pitch (um, a net) Role
================ ========== ================= ==========================================
M5 (vertical)    0.216      1.35              crosses every M4 supply stripe of the macro
M6 (horizontal)  0.544      1.888             spreads the macro current east and west
M7 (vertical)    0.544      1.888             joins M6 to the M8 mesh
================ ========== ================= ==========================================

M6 and M8 both run east-west and never cross, so the M7 straps join them. The
M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, which
the ASAP7 deck needs for V6 and V8 spacing. The macros join the grid where the
M5 straps cross their M4 supply pins, and every M4 supply stripe of every
macro must carry at least one via. A strap that overlaps the end of a stripe by
less than a via's width gets no via there (the grid stage warns), and the
stripe is then fed through its other crossings.

The DPU feeds the block from its bump array, taken as one point a rail on a
40 um square pitch with VSS offset by half a pitch in both axes. The points lie
on the M9 straps: VDD at (10 + 40i, 12 + 40j) um, 12 points, and VSS at
(30 + 40i, 32 + 40j) um, 8 points (die coordinates). The power-grid stage lists
them, with their layer, for the sign-off configuration's power sources, and
stops when a point misses an M9 strap of its net.

The mesh pitch follows from the bumps. A VSS point lies 20 um from a VDD point
in each axis, so 20 um must be an odd number of half pitches, and the pitch is
40/(2n + 1) um. M8 and M9 take at most 2.0 um of width, and two straps of 1 um
or more that run side by side need 1.0 um of space, so a strap is at most
P/2 - 1.0 um wide:

============ ============ ===========================
Pitch (um)   Strap (um)   Share of the layer, a net
============ ============ ===========================
8.0          2.0          25%
5.714        1.857        32.5%
4.444        1.222        27.5%
============ ============ ===========================

The 5.714 um pitch with 1.85 um straps (1.007 um of space) gives the most
metal. Its drift against the bump pattern is under 3 nm over 40 um.

Static drop is limited by VSS, since eight VSS points carry the current
against twelve for VDD. The points nearest the accumulator row are at
y = 72 um, so the current of the west memories spreads about 20 um through the
mesh before it reaches a point, and that spreading, not the via stacks, sets
the drop. The memories' Liberty charges energy on every clock edge, so every
memory clock pin has a clock gate that opens only in the cycles in which the
memory is read or written. With the gates the workload draws 54.3 mW at the
slow corner in run ``ss_full``, 37.3 mW of it in the memories (58.1 mW at the
typical corner in run ``release``), against 100.9 mW at the typical corner in
run ``int2`` without them.

The grid stage's estimate (``make ir-estimate``) solves both nets on the
placed design from the feed points, at the slow corner (its libraries and
0.63 V), with the sheet resistances of the platform's RC rules (the
resistance per micron times the layer's minimum
width, M8 and M9 at M7's value) and 17.2, 11.8, 8.2 and 6.3 ohm a cut for V1
to V3, V4 and V5, V6 and V7, V8 and V9. The logic runs at a uniform activity
(``ACTIVITY``, 0.2), and each macro draws its Liberty clock-pin power at
1.125 GHz plus the specification's estimate:

==================== ================= ================= ===========
Macro                Clock pins (mW)   Estimate (mW)     Used (mW)
==================== ================= ================= ===========
fakeregfile_128x64   6.2               2.5               8.7
fakeram_256x128      3.2               4.0               7.2
fakeram7_64x28       3.2               0.5               3.7
==================== ================= ================= ===========

``POWER_TABLE`` can name the instance power table of a sign-off run instead
of the uniform activity. The stage fails when either rail exceeds 2%. Without
a table it charges every memory clock edge, as if the gates were always open,
so it overstates the drop of the gated design and serves as a bound.

The specification's 2% holds at SS, so sign-off judges power and drop at
SS, 0.63 V, 100 C. The rows at TT come from earlier runs at the typical corner,
0.7 V, and are kept for comparison.

================================== ================================ ======== ======== ========
Analysis                           Run                              Power    VDD drop VSS drop
================================== ================================ ======== ======== ========
sign-off, workload at SS           ``ss_full``                      54.3 mW  0.90%    1.21%
sign-off, sparse workload at SS    ``ss_sparse``                    44.7 mW  0.73%    0.92%
estimate, placed, gates open, SS   ``make ir-estimate`` on the      97.5 mW  1.73%    2.97%
                                   placed design of ``release``
estimate, placed, gates open, TT   the same at 0.7 V                97.5 mW  1.40%    2.40%
sign-off, before the memory gates, ``int2``                         100.9 mW 1.40%    2.22%
TT
sign-off, workload at TT           ``release``                      58.1 mW  0.80%    1.01%
sign-off, sparse workload at TT    ``release, sparse workload``     47.6 mW  0.66%    0.80%
================================== ================================ ======== ======== ========

Both workloads hold 2% on both rails at SS, with VSS binding at 1.21%. All the
drops are estimates, because the memory models carry only clock-pin power at
the typical corner and the rest is the specification's figure. The runs at SS
are described in the run record "Power and static drop at the slow corner".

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

The figures are those of the placed design of the layout that run
``release`` signed off.

=================================== ================================
Figure                              Value
=================================== ================================
lane band starting utilization      46.0%
block average starting utilization  47.7%
placed design area                  62.6% of the core, macros
                                    included
scan chains                         15 of 416 or 417 flops, 1 of 83
global route estimate               21.0% of the tracks, no overflow
=================================== ================================

Placed timing is recorded in the run records.
