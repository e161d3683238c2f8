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
utilization. In release 1.0's layout (run record "Release 1.0") the band holds
3,139 um2 of standard cells in the scan netlist, before clock tree and repair
(``gen_engine`` 1,890, ``gen_lane`` 923 and ``u_local`` 325 um2 at four
engines), which asks for 6,823 um2 of band. The band takes 70% of the core width, snapped to the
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

The figures are those of revision 3's ``g1125`` layout, which run
``build/g1125/signoff/record`` signed off. The starting utilizations and the
chain lengths are the floorplan check's on the placed design
(``build/g1125/layout/check_floorplan.log``), the routed utilization is
sign-off's, and the global route is the final congestion report of the
routing stage (``build/g1125/backend/route.log``).

=================================== ================================
Figure                              Value
=================================== ================================
lane band starting utilization      46.2%
block average starting utilization  45.5%
routed utilization                  63.7% of the core, macros
                                    included
scan chains                         15 of 416 or 417 flops, 1 of 83
global route of the routing stage   21.0% of the tracks, no overflow
=================================== ================================

Placed timing is recorded in the run records.

Compact derivative
------------------

The compact derivative ``lrc_updater-g1125-compact`` is grade ``g1125`` with
revision 3's function in a smaller outline, laid out from ``rtl/``. Its die is
at most 13,500 um2, 85% of ``g1125``'s 15,832 um2, and every other target of
``g1125`` holds. Its settings (``flow/settings_compact.tcl``, sourced after
``flow/settings.tcl`` when the build's ``VARIANT`` is ``compact``) override
only the numbers derived below.

The derivative departs on purpose from the 46% starting utilization that
sized the released outline. Raising the utilization is what recovers the
area, so the lane band has a target of its own, derived here.

Outline
~~~~~~~

The profile store (16.72 x 84 um, R0 only, because MY turns its pins towards
the die edge) sets the least core height, 84 um plus a halo. The macro-grid
rule allows core heights of 98.28 - 2.16k um, so 87.48 or 89.64 um.

============================ ================== ==================
Item                         89.64 um core      87.48 um core
============================ ================== ==================
die height                   91.80 um           89.64 um
widest die at 13,500 um2     147.06 um          150.60 um
aspect ratio                 1.60               1.68
rows under the profile store 16 (4.40 um)       8 (2.24 um)
============================ ================== ==================

The 89.64 um core is chosen. It is nearest to 1.6:1, and its 16 rows under the
profile store can hold the egress output stage (see Pins). The core is 2,683
sites wide (144.882 um), which gives a die of 147.042 x 91.80 um, 13,498.5 um2.

Regions
~~~~~~~

=========================== ========================================= ===========================
Region                      Contents                                  Extent (um, core origin)
=========================== ========================================= ===========================
lane band                   ``gen_lane[*]``, ``gen_engine[*]``,       x 0 to 101.41,
                            ``u_local`` (stages 0 to 2)               y 0 to 54.08
accumulator row             eight ``fakeregfile_128x64`` in four      x 0 to 101.41,
                            pairs, merge and write registers in the   y 55.08 to 89.64
                            channels
east                        descriptor queue, dispatcher, egress      x 101.41 to 128.14,
                            FIFO, dirty state and flush engine        y 0 to 89.64
under the profile store     egress output stage of the 89 pins under  x 128.14 to 144.86,
                            the store                                 y 0 to 4.40
profile store               ``fakeram_256x128`` on the east edge      x 128.14 to 144.86,
                                                                      y 5.40 to 89.40
=========================== ========================================= ===========================

The south-east region of the released floorplan, under the profile store,
disappears: the store reaches to 5.4 um above the core's south edge, so the
descriptor queue, dispatcher and egress FIFO move west of it, beside the
dirty-state memory and the flush engine.

Lane band and block
~~~~~~~~~~~~~~~~~~~

The band keeps 70% of the core width and reaches from the south edge to one
halo below the accumulator row: 101.41 x 54.08 um, 5,484 um2. It holds the
same 3,152 um2 of standard cells in the scan netlist as ``g1125``'s band, so
it starts at 57.5%, which is the derivative's band target (within the released
tolerance of 2 points). The block average starts at 56.8% (5,250 um2 of cells
in the 9,248 um2 that the macros leave free) by the floorplan check's count of
the scan netlist (``check_floorplan.log`` of each layout).

The placement density rises from 0.62 to 0.70. After repair the placed design
holds 5,452 um2 of movable cells (``build/g1125-compact/layout/resize.log``),
59% of the block, so 0.70 leaves the placer room to cluster each lane under
its pins.

Accumulator row
~~~~~~~~~~~~~~~

Four pairs of 16.784 um and five channels must fit in the band's 101.41 um,
so a channel is at most (101.41 - 4 x 16.784) / 5 = 6.85 um wide. The
channel width is set to 6.8 um:

============================= =========
Item                          Width (um)
============================= =========
channel                       6.80
pair {window 0, half 0}       16.78
channel                       6.81
pair {window 0, half 1}       16.78
centre channel                7.03
pair {window 1, half 0}       16.78
channel                       6.81
pair {window 1, half 1}       16.78
channel                       6.81
============================= =========

A 6.8 um channel leaves 4.8 um of rows between the halos, 161 um2 over the
row's 33.6 um, which holds about 113 um2 of cells at the placement density.
In release 1.4's layout of ``g1125`` the channels held 11, 45, 134, 108 and
75 um2 (west to east) in 6 um of rows. The centre channel, over the stage 2
root, is therefore the one that cannot hold all of its registers, and those
that do not fit stand in the band rows just under the accumulator row.

Pins
~~~~

The pins keep their edges, layers and order, and only their positions change.
The lane band's 16 slices are 6.338 um wide, so each lane's 33 pins stand
0.192 um apart, 4 M5 tracks, and never closer than 3 tracks, which the
floorplan check holds. The 232 pins east of the band share 43.47 um, 0.187 um
apart. The west edge's 112 pins share the 89.64 um core height, 0.80 um apart.

With the profile store at the east edge, 89 of the east-end pins
(``egr_tdata[71]`` to ``egr_tdata[127]`` and ``egr_tuser``) fall under it. The
derivative keeps their pitch and places the egress output stage in the 16 rows
under the store (73.6 um2). Each of these pins is driven by a port buffer
(``BUFx2``) and the output inverter of its port register, which take about
10 um2 of those rows, and the placer may pull the port register itself
(``SDFHx1``, 0.36 um2) into the rest. The FIFO's inputs to them route under the store on M2 to M4 and over
it on M5 to M7. A tighter pitch west of the store, 232 pins in 25.7 um, would
put the pins 2.3 M5 tracks apart, next to the region whose logic already
crowds the tracks. ``make compact-egress`` counts the port registers under
the store in the routed layout and draws the corner. In the layout that run
``record`` signed off, every egress pin is reached with no router violation.

Power grid
~~~~~~~~~~

The grid keeps the released layers, widths and mesh rule. On the released
alignment on the DPU's bump array (VDD at (10 + 40i, 12 + 40j) um) the
91.8 um die would keep VDD rows at y = 12 and 52 um only, both south of the
accumulator row (y 56.16 to 89.76 um in die coordinates). The derivative
therefore sits 4 um lower on the array, VDD at (10 + 40i, 8 + 40j) um and VSS
at (30 + 40i, 28 + 40j) um. The VDD row at y = 88 um and the VSS row at
y = 68 um lie over the accumulator row, and the VDD row at 48 um lies 8 um
south of it. That gives 12 VDD and 6 VSS points (the VSS column at x = 150 um
lies beyond the die). The points are listed in ``signoff/compact.toml``.

The grid estimate on the first floorplan (``make ir-estimate``, uniform
activity, every memory clock edge charged) gives:

========================================= ========== ==========
Grid estimate, placed design              VDD drop   VSS drop
========================================= ========== ==========
released ``g1125``                        1.73%      2.96%
derivative, released alignment (y 12)     4.01%      2.77%
derivative, chosen alignment (y 8)        1.90%      3.00%
========================================= ========== ==========

The estimate is a bound and exceeds 2% on the released layout too. Sign-off's
drops are given in the integration notes.

Spares
~~~~~~

The spare stage (``flow/spares.tcl``) places the spare clusters of the
full-size layouts and of the derivative by revision 1's rule
(``flow/spare_rule.tcl``): a grid over the core rows, clear of the macros by
their halo and 1 um more, and a denser set at half the pitch in y between the
grid's columns where the control logic holds at least half the cell area
within a pitch (control share 0.5). Each cluster has revision 1's contents,
12 cells with a tie-low cell. The stage runs after placement, stitching and
repair and before the clock tree. It also places the idle cell of each
revision tie-cell pair beside the cell that drives the bit, and it reports the
clusters that each pitch would give on the placed design
(``build/GRADE/layout/spares.rpt``):

======================= ==== ==== ==== ==== ==== ==== ==== ====
Pitch (um)              20   18   16   15   14   13   12   10
======================= ==== ==== ==== ==== ==== ==== ==== ====
clusters, ``g1125``     36   47   62   72   68   97   108  151
clusters, ``g1250``     36   46   62   72   68   96   106  150
clusters, derivative    31   41   37   50   66   64   75   115
======================= ==== ==== ==== ==== ==== ==== ==== ====

The full-size layouts keep revision 1's pitch of 20 um, which gives 36
clusters (432 cells) in ``g1125`` and in ``g1250``, 9 of them over the control
logic. The derivative takes 16 um, whose 37 clusters (444 cells, 8 of them
over the control logic) are the count nearest to revision 1's 36. The
floorplan check and the scan-shift check take the count of spare flip-flops
from the stage's report.

Results
~~~~~~~

The derivative against revision 3's ``g1125``, from the layouts signed off in
the runs ``build/g1125-compact/signoff/record`` and
``build/g1125/signoff/record``. The starting utilizations are the floorplan
check's (``check_floorplan.log`` of each layout), the routed utilization is
sign-off's, the global route is the final congestion report of the routing
stage (``route.log`` of each build) and the clusters are the spare stage's.

=================================== ====================== ======================
Figure                              Derivative             ``g1125``, revision 3
=================================== ====================== ======================
lane band starting utilization      57.5%                  46.2%
block average starting utilization  56.8%                  45.5%
routed utilization, macros included 74.6% of the core      63.7% of the core
global route of the routing stage   24.6% of the tracks,   21.0% of the tracks,
                                    no overflow            no overflow
spare clusters, before the tree     37 at 16 um            36 at 20 um
=================================== ====================== ======================
