Integration
===========

The DPU places two instances of ``lrc_updater``, one in each data pipe. Each
instance is the same flat hard macro and is taken at the top level as an
abstract, two timing models and the hand-off constraints. Nothing inside the
block is seen or changed at the top.

The block comes in two speed grades, ``g1125`` (1.125 GHz) and ``g1250``
(1.25 GHz), described under Speed grades. Unless a figure names its grade, it
is ``g1125``'s. The delivered design is revision 3 of each grade, whose views
stand in ``views/GRADE/``, and section Revision 3 gives what it changes for the
DPU. The figures of the sections from Speed grades to Changes in release 1.4
are those of release 1.4, whose layouts are those of commit dea1fe1, unless
they name release 1.3 (commit 5c5864d). They come from release 1.4's views
(``views/GRADE/`` of commit 4d6826d), from the sign-off of each grade's layout
with the full-encode workload (run ``build/GRADE/signoff/release``, with
``--release``), from its power and drop run with the sparse workload (run
``build/GRADE/signoff/ir_sparse``), from the clock figures and worst port paths
of the release run's layout (``make clock-figures`` and ``make worst-paths``)
and from the check of the views against that layout (``make views-check``,
report ``build/GRADE/views_check/report.txt``). These runs are those of a
checkout of commit 4d6826d, which builds and signs off release 1.4 (Building
and testing, section Sign-off).

Speed grades
------------

Both grades are built from one RTL source on the same die and are
interchangeable at the DPU as far as its signals go:

- The same: outline (157.63 x 100.44 um), every pin with its layer and
  position, the supply mesh and feed points, the port budgets in ns, the
  register clock (4 ns), scan shift (10 ns, 16 chains), and the behaviour at
  every port. ``make lef-compare`` holds ``g1250``'s abstract to ``g1125``'s,
  outline and pins.
- Different: the core clock (888.8 ps or 800 ps), and so the timing models,
  the hand-off constraints, the netlist, the SPEF, the GDS, the scan chain
  order and the supply current. Each grade's views stand in
  ``views/GRADE/`` and its built files in ``build/GRADE/``.

A DPU whose ``core_clk`` runs at 1.125 GHz or less can take either grade and
should take ``g1125``, which draws less current and leaves its grid more of
the VSS drop, the rail that binds (see Power). One that runs ``core_clk``
between 1.125 and 1.25 GHz needs ``g1250``. A DPU built with one grade
changes to the other by taking the other grade's models, netlist, SPEF and
GDS; its floorplan, routing and bumps stay. ``make layout GRADE=g1250``
builds the faster grade and ``make signoff GRADE=g1250`` signs it off.

Views
-----

============================================== ========================================= ==================
File                                           Content                                   Corner, mode
============================================== ========================================= ==================
``views/GRADE/lrc_updater.lef``                abstract: outline, signal pins, VDD and
                                               VSS pins, obstructions
``views/GRADE/lrc_updater_slow.lib``           timing model                              SS, 0.63 V, 100 C,
                                                                                         ``func``
``views/GRADE/lrc_updater_fast.lib``           timing model                              FF, 0.77 V, 0 C,
                                                                                         ``func``
``views/GRADE/lrc_updater_func.sdc``           hand-off constraints                      ``func``
``views/GRADE/lrc_updater_shift.sdc``          hand-off constraints                      ``shift``
``views/GRADE/lrc_updater_pins.txt``           pin order: edge, index, port, layer and
                                               centre of every signal pin
``views/GRADE/lrc_updater_scan_chains.txt``    length, inversion, first and last flop
                                               of every chain
``views/GRADE/lrc_updater_scan_order.txt``     chain, position and instance of every
                                               scan flop
``build/GRADE/backend/views/lrc_updater.v``    netlist, not committed
``build/GRADE/backend/views/lrc_updater.spef`` parasitics of the hand-off extraction,
                                               equal to sign-off's; not committed
``build/GRADE/backend/final.gds``              layout stream, not committed
============================================== ========================================= ==================

``make views`` writes every view into ``build/GRADE/backend/views/`` from the final
routed database, and ``make layout`` rebuilds that database from synthesis on,
then the GDS and the views. The first line of each view says that it is
generated. The sign-off configuration lists the eight committed views as
rebuilt views, so sign-off fails when a committed view differs from the one
that ``make views`` writes. In the runs ``build/GRADE/signoff/record`` of
revision 3 all eight are equal, in both grades and in the compact derivative.
The netlist and parasitics are not committed and are taken from the build.

The timing models are extracted from the routed design in mode ``func``, one
corner a session. Mode ``shift`` has constraints but no model. The parasitics
of both corners come from the kit's one set of RC rules. The handed-off SPEF
and both models come from the hand-off extraction (``make extract``), which
OpenROAD's extractor makes from the final DEF as sign-off's extraction is
made, with the kit's rules and cut resistances; it equals sign-off's SS and
FF parasitics net for net, in capacitance and resistance (run record
"Hand-off extraction"). The place-and-route tool's own extraction, which the
ECO and finish stages use and which has 9.7% more capacitance, is not handed
off. A flat timing run of the DPU that reads this SPEF therefore times the
block on the parasitics that it was signed off with. The kit's memories
have timing and power views at the typical corner only, which serve at SS and
FF alike with a 10% derate on the memory cells. Every figure that involves
them is an estimate, which includes the paths into and out of the memories, the
power and the IR drop.

Which views serve which use
---------------------------

The views come in three sets, and a set serves only with its own members:

=============================== ============================================ ==============================================
Use at the DPU                  Views                                        Remarks
=============================== ============================================ ==============================================
floorplan, placement, routing   abstract, pin order                          the block is a cell with pins on the south
                                                                             and west edges
timing with the block as a      SS and FF timing models, with the DPU's      the models carry the clock insertion delay,
cell                            own constraints at the budgets of Port       so the DPU's tree balances to the clock pin
                                timing
flat timing of the DPU          netlist, parasitics, hand-off constraints    one set of parasitics serves SS and FF; it is
                                of each mode                                 sign-off's extraction, net for net
merge and deck checks           GDS                                          the memories are empty cells in the stream
scan test                       scan chain list and scan order
=============================== ============================================ ==============================================

The hand-off constraints are the sign-off constraints as written out after
routing. Their input and output delays refer to register clock pins inside
the block with ``-reference_pin`` (for example
``u_cfg_port/request_held$_SDFF_PP0_/CLK`` in revision 3 of ``g1125``), so
they can be read only where the block's netlist is linked and its parasitics
are annotated. With the abstract and the timing models those pins do not
exist, and the DPU constrains the block's ports with its own constraints
instead. The timing
models in turn are extracted from the same netlist and parasitics, and are
not meant to be mixed with them in one run.

Outline and orientation
-----------------------

================== ===============================================================
Item               Value
================== ===============================================================
die                157.626 x 100.44 um (15,832 um2)
core               155.466 x 98.28 um, 1.08 um inside the die on every side
origin             lower-left corner of the die, (0, 0) in every view
orientation        R0, the only one that the views describe and sign-off judged
================== ===============================================================

Both instances are placed in R0. The south edge then carries the ingress,
descriptor and egress pins, with lane 0 at its west end, and the west edge
carries the register port, the clocks, the resets and scan. Each instance
must find the DPU's bumps at the feed points listed under Power, in its own
coordinates. Because the bump array repeats every 40 um, the origins of the
two instances differ by a multiple of 40 um in both axes. Side by side at
160 um (a gap of 2.374 um) and one above the other at 120 um (a gap of
19.56 um) are the closest placements.

A mirrored instance changes the pin order that the DPU sees and, at the same
bump phase as an R0 instance, moves the feed points relative to the block's
mesh:

=========== ====================================== ==============================================
Orientation Pins                                   Feed points in the block's coordinates
=========== ====================================== ==============================================
MY          south and east edges, lane 0 at the    VDD at x = 27.626 + 40i, VSS at
            east end of the south edge             x = 7.626 + 40i (x becomes 157.626 - x)
MX          north and west edges, lane 0 at the    VDD at y = 8.44 + 40j, VSS at y = 28.44 + 40j
            west end of the north edge, west-edge  (y becomes 100.44 - y)
            order reversed
R180        north and east edges, lane 0 at the    both of the above
            east end of the north edge
=========== ====================================== ==============================================

The sign-off drop figures hold only for the feed points of the sign-off
configuration. The pattern of those points is symmetric, so an MY instance
whose origin lies 22.374 um east of an R0 position (modulo 40 um), or an MX
instance 3.56 um north of one, finds them again, with its pin order still
mirrored. The abstract states no symmetry, and the views and sign-off describe
R0 alone.

Pins
----

Signal pins are 0.024 um wide and reach 0.24 um into the die from its edge,
each centred on a routing track. The table is taken from the pin order file.
The span gives the centres of the first and last pin (x on the south edge, y
on the west edge) and the pitch is the span over the number of gaps.

=============================== ===== ===== ===== ================== ======================
Interface                       Edge  Layer Pins  Span (um)          Pitch (um)
=============================== ===== ===== ===== ================== ======================
ingress data and lane masks     south M5    528   1.164 to 109.788   0.206 (0.192 or 0.240)
(``ing_tdata``, ``ing_tuser``)
ingress handshake               south M5    3     109.980 to 110.412 0.216 (0.192 or 0.240)
(``ing_tvalid``,
``ing_tready``, ``ing_tlast``)
descriptor (``dsc_*``)          south M5    66    110.604 to 123.660 0.201 (0.192 or 0.240)
egress (``egr_*``)              south M5    163   123.852 to 156.444 0.201 (0.192 or 0.240)
register port (``cfg_*``,       west  M4    77    32.220 to 98.940   0.878 (0.864 or 0.912)
``cfg_clk`` and ``cfg_rst_n``
included)
``core_clk``, ``core_rst_n``,   west  M4    3     29.580 to 31.356   0.888 (0.864 or 0.912)
``scan_en``
scan (``scan_in``,              west  M4    32    1.500 to 28.716    0.878 (0.864 or 0.912)
``scan_out``)
=============================== ===== ===== ===== ================== ======================

On the south edge, lane i takes ``ing_tdata[32i]`` to ``ing_tdata[32i+31]``
and then ``ing_tuser[i]``, west to east, inside its own 6.80 um slice that
starts at x = 1.08 + 6.80i um. East of the lanes follow ``ing_tvalid``,
``ing_tready``, ``ing_tlast``, ``dsc_valid``, ``dsc_ready``,
``dsc_data[0:63]``, ``egr_tvalid``, ``egr_tready``, ``egr_tlast``,
``egr_tdata[0:127]`` and ``egr_tuser[0:31]``, each bus from bit 0 westmost. The
west edge reads, north to south: ``cfg_clk``,
``cfg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr[0:7]``,
``cfg_wdata[0:31]``, ``cfg_rdata[0:31]``, ``core_clk``, ``core_rst_n``,
``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for c = 0 to 15. The
north and east edges have no pins.

Power
-----

The block's supply is a mesh on M8 and M9, fed from above at the DPU's bumps.

====== =========== ========== =========== ===================== =====================
Layer  Direction   Width (um) Pitch (um,  VDD strap centres     VSS strap centres
                              a net)      (um)                  (um)
====== =========== ========== =========== ===================== =====================
M8     east-west   1.85       5.714       y = 6.361 + 5.714k,   y = 9.218 + 5.714k,
                                          17 straps             16 straps
M9     north-south 1.85       5.714       x = 4.361 + 5.714k,   x = 7.218 + 5.714k,
                                          27 straps             27 straps
====== =========== ========== =========== ===================== =====================

The mesh pitch is 40/7 um, so that a VDD strap passes through every VDD bump
column and row and a VSS strap through every VSS one. M7 straps of 0.288 um
under the M9 straps join the mesh to the M6 straps over the rows, and each
memory has a denser grid of its own. The abstract's VDD and VSS pins are the
27 M9 straps of each net, from y = 1.071 to 99.369 um.

The DPU's feed must land on these points (M9, die coordinates), which are the
power sources of the sign-off configuration:

===== ====== ============================================
Net   Points Position (um)
===== ====== ============================================
VDD   12     (10 + 40i, 12 + 40j), i = 0 to 3, j = 0 to 2
VSS   8      (30 + 40i, 32 + 40j), i = 0 to 3, j = 0 to 1
===== ====== ============================================

Sign-off solves the static drop inside the block with ideal supplies at these
points, at the specification's corner (SS, 0.63 V, 100 C), where 2% of the
supply is 12.6 mV. The drops of the block and of the DPU's grid above it add,
so at each feed point the DPU's grid may drop no more than what the block's
worst point leaves of 2%. Power is sign-off's over the workload at SS, per
instance, and the current is that power at 0.63 V:

========= ================= ============== ======= ======== ============== ============== ============== ==============
Grade     Workload          Release, run   Power   Current  Block, VDD     Block, VSS     DPU, VDD       DPU, VSS
========= ================= ============== ======= ======== ============== ============== ============== ==============
``g1125`` full encode       1.3,           54.3 mW 86.2 mA  0.90%, 5.7 mV  1.21%, 7.6 mV  1.10%, 6.9 mV  0.79%, 5.0 mV
                            ``release``
``g1125`` full encode       1.4,           44.1 mW 70.0 mA  0.91%, 5.7 mV  1.08%, 6.8 mV  1.09%, 6.9 mV  0.92%, 5.8 mV
                            ``release``
``g1125`` sparse partial    1.3,           44.7 mW 70.9 mA  0.73%, 4.6 mV  0.92%, 5.8 mV  1.27%, 8.0 mV  1.08%, 6.8 mV
          update            ``ir_sparse``
``g1125`` sparse partial    1.4,           35.3 mW 56.0 mA  0.81%, 5.1 mV  0.89%, 5.6 mV  1.19%, 7.5 mV  1.11%, 7.0 mV
          update            ``ir_sparse``
``g1250`` full encode       1.3,           56.4 mW 89.6 mA  0.80%, 5.1 mV  1.24%, 7.8 mV  1.20%, 7.5 mV  0.76%, 4.8 mV
                            ``release``
``g1250`` full encode       1.4,           45.6 mW 72.4 mA  0.72%, 4.5 mV  1.09%, 6.9 mV  1.28%, 8.1 mV  0.91%, 5.7 mV
                            ``release``
``g1250`` sparse partial    1.3,           46.2 mW 73.3 mA  0.68%, 4.3 mV  0.95%, 6.0 mV  1.32%, 8.3 mV  1.05%, 6.6 mV
          update            ``ir_sparse``
``g1250`` sparse partial    1.4,           36.0 mW 57.1 mA  0.61%, 3.8 mV  0.92%, 5.8 mV  1.39%, 8.8 mV  1.08%, 6.8 mV
          update            ``ir_sparse``
========= ================= ============== ======= ======== ============== ============== ============== ==============

Release 1.3's figures are those of its runs ``release`` and ``ir_sparse`` of
each grade (run record "Release 1.3", section "Figures by grade"). Release
1.4's come from the runs ``build/GRADE/signoff/release`` and
``build/GRADE/signoff/ir_sparse`` of the grade in the same row. The runs
``ir_sparse`` check power and drop, time the layout for the grade's period
goal, and pass every goal.

The full-encode workload binds in both grades and both releases. Under one
``g1125`` instance of release 1.4 the DPU's grid may drop at most 0.92%
(5.8 mV) on VSS and 1.09% (6.9 mV) on VDD at every feed point. Under a
``g1250`` instance it may drop 0.91% (5.7 mV) on VSS and 1.28% (8.1 mV) on
VDD. Release 1.4 draws 19% less than release 1.3 on the full-encode workload
of either grade and 21 to 22% less on the sparse one, and leaves the DPU 0.8
to 0.9 mV more of the VSS drop. The VDD share of ``g1125`` does not grow,
because its worst VDD point, the core clock leaf buffer
``clkbuf_leaf_46_core_clk`` at (79.06, 85.05) um, drops 5.75 mV (0.91%)
against release 1.3's 0.90%.

In release 1.4 the faster grade draws 2.5 mA more on the full-encode
workload. Its VSS share is 0.11 mV smaller, because its worst VSS point, the
same memory clock buffer at the north-west corner, drops 6.89 mV against
6.78 mV, and its VDD share is 1.2 mV larger. In ``g1125``, 55.5 mA of the
full-encode current is in the memories (release 1.3: 59.3 mA). These figures
are estimates, since the memories' power is their typical Liberty plus the
specification's estimate at every corner. At the typical corner (0.7 V) the
full-encode workload of release 1.3's ``g1125`` drew 58.1 mW and 82.9 mA and
dropped 0.80% and 1.01% (run ``release``). Release 1.4 has no run at that
corner.

Layers and obstructions
-----------------------

The abstract obstructs M1 to M9 and the six threshold-voltage layers over the
whole die. The top level routes nothing over the block on any layer and
reaches it only at the signal pins on the south and west edges and at the VDD
and VSS pins on M9. Inside, signals route on M2 to M7 (clocks on M4 to M7),
cell pins are on M1, and M8 and M9 carry only the mesh. Run
``build/GRADE/signoff/release`` finds no wire on M8 or M9 in either grade.

No cell of the block stands in the 1.08 um margin between the die edge and
the core, and every row ends in a tap cell, so the block asks for no halo of
its own. The memories' 1 um halos lie inside the core.

Clocks
------

================ ============ ============ ============================================
Clock            Port         Period       Domain
================ ============ ============ ============================================
core clock       ``core_clk`` 888.8 ps     all but the register port front end
                              (``g1125``),
                              800 ps
                              (``g1250``)
register clock   ``cfg_clk``  4.0 ns       register handshake and its synchronizers
                              (250 MHz)
scan shift       both ports   10 ns        every scan chain, mode ``shift``
================ ============ ============ ============================================

``core_clk`` and ``cfg_clk`` are asynchronous to each other. Every crossing
between them is inside the block, through its own synchronizers, so the DPU
needs no relation between the two clocks. The constraints assume 27 ps of
setup and 8 ps of hold uncertainty on both clocks in both modes.

Insertion delay from the clock port to the registers, from the clock figures
of run ``build/g1125/signoff/release`` (``make clock-figures``), with the
port's driving cell included:

============== =============== ==================== ======== ==================== ========
Clock          Sinks           SS (ps)              SS skew  FF (ps)              FF skew
============== =============== ==================== ======== ==================== ========
``core_clk``   6,253 flops     164.3 to 180.7       16.3     103.4 to 119.1       15.8
``core_clk``   102 clock gates 85.1 to 150.7        65.6     53.7 to 98.6         44.9
``core_clk``   18 memory       171.4 to 178.1                106.2 to 112.5
               clock pins
``cfg_clk``    85 flops        117.1 to 118.5       1.4      71.9 to 74.1         2.3
============== =============== ==================== ======== ==================== ========

The memory clock pins arrive 0.3 to 7.0 ps after the mean ``core_clk``
arrival of that run at SS (171.1 ps), and from 2.8 ps before to 3.5 ps after
it at FF (109.0 ps). The registers of each port group arrive within these
spreads:

============== ========= ========= ========== ========== ==========
Interface      Side      Clock     Registers  SS skew    FF skew
                                              (ps)       (ps)
============== ========= ========= ========== ========== ==========
ingress        inputs    core_clk  534        10.2       5.9
ingress        outputs   core_clk  1          0          0
descriptor     inputs    core_clk  124        10.4       6.2
descriptor     outputs   core_clk  1          0          0
egress         inputs    core_clk  181        7.6        5.9
egress         outputs   core_clk  162        6.3        5.6
register port  inputs    cfg_clk   45         0.9        1.3
register port  outputs   cfg_clk   33         1.4        2.3
core reset     inputs    core_clk  18         10.2       5.5
============== ========= ========= ========== ========== ==========

Sign-off holds every ``core_clk`` port register within 5% of the period of
the mean. The farthest lies 6.8 ps from it at SS and 7.8 ps at FF in run
``build/g1125/signoff/release`` (limit 44.4 ps), and 24.0 and 27.5 ps in run
``build/g1250/signoff/release`` (limit 40 ps).

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. The DPU therefore balances its own
interface registers with the block's registers, which puts the block's clock
pin ahead of them by the insertion delay. Both timing models carry the
insertion delay as the clock pin's minimum and maximum clock tree path, for a
clock tree builder that balances to it.

Resets
------

Each domain has an active-low reset, ``core_rst_n`` for ``core_clk`` and
``cfg_rst_n`` for ``cfg_clk``, which the DPU asserts and releases synchronously
to that domain's clock. Each passes through a two-stage synchronizer inside the
block. ``core_rst_n`` also gates ``ing_tready``, ``dsc_ready`` and
``egr_tvalid`` directly, so that no transfer completes on the first edge at
which the reset is low. It must therefore come from a reset flop beside the
block and arrive within 180 ps of ``core_clk``, which leaves about 320 ps
inside the block and 360 to 450 ps outside for the path through those gates to
the neighbour. ``cfg_rst_n`` is timed within the register port's 1.8 ns, and
it gates ``cfg_ack`` in the same way.

Either domain can be reset alone. A core reset alone empties the core domain
and keeps the profile store, and can lower ``cfg_ack`` before ``cfg_req``
falls. A register-port reset alone returns the port to idle with ``cfg_ack``
low and leaves the core domain as it is. What each does at the ports, and what
software does afterwards, is defined in the Interface document, section
Resets.

Port timing
-----------

The constraints model the DPU as a ``BUFx4_ASAP7_75t_L`` driving every input
and a 5 fF load on every output. Delays outside the block, counted from the
mean clock arrival at the block's registers (minimum 0 ps in every case):

==================================== ========== ============= ==============
Ports                                Clock      Input delay   Output delay
==================================== ========== ============= ==============
ingress (``ing_*``)                  core_clk   360 ps        360 ps
descriptor (``dsc_*``)               core_clk   450 ps        450 ps
egress (``egr_*``)                   core_clk   400 ps        400 ps
``core_rst_n``                       core_clk   180 ps
register port (``cfg_*``, with       cfg_clk    1.8 ns        1.8 ns
``cfg_rst_n``)
``scan_en``, ``scan_in[0:14]``,      core_clk   266.6 ps      266.6 ps
``scan_out[0:14]``                              (30%)         (30%)
``scan_in[15]``, ``scan_out[15]``    cfg_clk    1.2 ns (30%)  1.2 ns (30%)
every port, mode ``shift``           both       3 ns (30%)    3 ns (30%)
==================================== ========== ============= ==============

Inside the block the worst port paths of run ``build/g1125/signoff/release``
(``make worst-paths``) keep this slack against those budgets, in ps:

=============================== =========== ===========
Port paths                      Setup, SS   Hold, FF
=============================== =========== ===========
ingress inputs                  +191.2      +11.6
``ing_tready``                  +155.8      +71.5
descriptor inputs               +62.3       +11.3
``dsc_ready``                   +118.2      +50.5
``egr_tready``                  +86.4       +16.1
egress outputs                  +156.1      +54.8
register port inputs            +266.9      +34.8
register port outputs           +266.9      +34.8
``core_rst_n`` to its           +536.1      +19.9
synchronizer
=============================== =========== ===========

The worst setup path of each handshake output starts at ``core_rst_n`` and
runs through the output's reset gate, and that of the register port runs from
``cfg_rst_n`` through its gate to ``cfg_ack``. The register port's hold
figures are those of the same path from ``cfg_rst_n`` to ``cfg_ack``, and the
``core_rst_n`` row gives the recovery and removal of that reset at its
synchronizer.

The same port paths of ``g1250``, at 800 ps with the same budgets (run
``build/g1250/signoff/release``):

=============================== =========== ===========
Port paths                      Setup, SS   Hold, FF
=============================== =========== ===========
ingress inputs                  +188.5      +9.6
``ing_tready``                  +91.2       +61.8
descriptor inputs               +29.4       +14.8
``dsc_ready``                   +50.6       +39.9
``egr_tready``                  +54.5       +19.6
egress outputs                  +69.7       +51.7
register port inputs            +278.7      +31.8
register port outputs           +278.7      +31.8
``core_rst_n`` to its           +454.0      +20.8
synchronizer
=============================== =========== ===========

In ``g1250`` the reset trunk from ``core_rst_n`` runs on M6 and M7, every
output buffer stands at its pin, and the four reset-gated outputs have
``BUFx6f`` buffers, so each reset-to-output path keeps at least 50.6 ps.

The figures below are ``g1125``'s. ``scripts/liberty_ports.py`` prints
those of ``views/g1250/`` as well.

The timing models of release 1.4 (``views/g1125/`` of commit 4d6826d) give
the following figures at the clock pin, worst over the pins of each group,
for 20 ps transitions at the clock and data pins and 5 fF on every output. They include
the block's insertion delay, which is why most hold figures are positive. The
models are written without the constraints' driving cells, so the DPU's own
drivers and wires set the transitions at the pins.
``python3 scripts/liberty_ports.py`` prints these figures from the two views
that it is given, by default those of ``views/g1125/``, and takes other
transitions and loads as options.

============================== ====== ========= ========= ========= =========
Inputs                         Timed  Setup SS  Hold SS   Setup FF  Hold FF
                               pins   (ps)      (ps)      (ps)      (ps)
============================== ====== ========= ========= ========= =========
ingress                        530    145       80        45        70
descriptor                     28     183       92        84        70
egress (``egr_tready``)        1      209       80        90        68
``core_rst_n``                 1      244       91        123       70
register port                  43     414       -7        185       1
``scan_in[0:14]``              15     125       90        30        67
``scan_in[15]``                1      148       -66       52        -11
============================== ====== ========= ========= ========= =========

The descriptor's reserved bits 63:27 and ``scan_en`` have no arc in the
models, since the block never reads the former and holds the latter at 0 in
mode ``func``.

============================== ====== ============ ============ ============ ============
Outputs                        Timed  Clock to     Clock to     Reset to     Reset to
                               pins   output SS    output FF    output SS    output FF
                                      (ps)         (ps)         (ps)         (ps)
============================== ====== ============ ============ ============ ============
ingress (``ing_tready``)       1      312 to 340   186 to 198   133 to 146   79 to 85
descriptor (``dsc_ready``)     1      313 to 331   182 to 191   91 to 98     57 to 61
egress                         162    295 to 374   170 to 206   101 to 109   62 to 67
register port                  33     348 to 507   190 to 255   94 to 103    49 to 51
``scan_out[0:14]``             15     320 to 522   181 to 275
``scan_out[15]``               1      362 to 394   211 to 223
============================== ====== ============ ============ ============ ============

Each range runs from the fastest early arc to the slowest late arc of the
model. The reset arcs run from ``core_rst_n`` to ``ing_tready``,
``dsc_ready`` and ``egr_tvalid``, and from ``cfg_rst_n`` to ``cfg_ack``.

The setup and hold arcs of the models contain the constraints' 5% derates,
but the delay arcs (clock to output and reset to output) are nominal. The DPU
must therefore apply its own derates to the block's cell, as it does to its
other cells. Clock uncertainty is in neither.

``make views-check`` times the final netlist at SS and at FF, each corner in
a session of its own, with sign-off's parasitics of run
``build/GRADE/signoff/release`` under the hand-off constraints of mode
``func``, and holds both models to it pin by pin, at 20 ps and 5 fF and at
80 ps and 46.08 fF (run record "Timing models and abstract against the final
layout"). An arc is optimistic where a setup or hold figure, or a late delay,
is below the layout's, or an early delay above it. Optimism is allowed up to
the agreement of the writer's timer with OpenSTA, measured on the same port
arcs and parasitics in the same run (in ``g1125`` at most 0.29 ps on hold,
2.93 ps on setup and 2.45 ps on delay arcs), plus the table's interpolation
error and rounding. Pessimism is allowed up to 5 ps on ``core_clk`` arcs and
50 ps on ``cfg_clk`` arcs, half the step of 10 ps and 0.1 ns in which the
specification states the port budgets, so that no plan of the DPU's side of a
port changes. The worst optimistic / worst pessimistic model-against-layout
figure of each pin group of ``g1125``, in ps ("-": no arc on that side; a
reset-to-output arc belongs to its reset's group):

============== ====================== ============= ============= ============= =============
Pin group      Check                  SS 20/5       SS 80/46.08   FF 20/5       FF 80/46.08
============== ====================== ============= ============= ============= =============
ingress        setup                  0.02 / 0.08   0.02 / 0.07   0.03 / 0.03   0.03 / 0.03
ingress        hold                   0.17 / 0.00   0.17 / 0.00   0.01 / 0.07   - / 0.09
ingress        clock to output, late  0.21 / -      2.14 / -      0.09 / -      2.07 / -
ingress        clock to output, early - / 0.52      - / 2.20      - / 0.28      - / 2.09
descriptor     setup                  - / 0.21      - / 0.18      - / 0.08      - / 0.06
descriptor     hold                   0.11 / -      0.11 / -      0.03 / 0.04   0.02 / 0.05
descriptor     clock to output, late  0.03 / 0.24   1.85 / -      - / 0.13      1.97 / -
descriptor     clock to output, early - / 0.37      - / 2.02      - / 0.26      - / 2.02
egress         setup                  - / 0.05      - / 0.06      - / 0.06      - / 0.06
egress         hold                   0.09 / -      0.09 / -      - / 0.03      - / 0.03
egress         clock to output, late  0.82 / 0.15   2.62 / -      0.29 / 0.09   2.44 / 0.01
egress         clock to output, early - / 1.03      - / 2.72      - / 0.51      - / 2.42
core reset     setup                  - / 0.05      - / 0.06      - / 0.07      - / 0.06
core reset     hold                   0.08 / -      0.08 / -      0.01 / 0.02   0.01 / 0.02
core reset     reset to output, late  0.33 / -      2.26 / -      0.09 / 0.10   2.17 / -
core reset     reset to output, early - / 0.45      - / 2.21      - / 0.28      - / 2.08
register port  setup                  0.33 / 0.20   0.30 / 0.19   0.17 / 0.18   0.16 / 0.21
register port  hold                   0.19 / 0.29   0.18 / 0.25   0.18 / 0.13   0.20 / 0.14
register port  clock to output, late  0.19 / 0.40   1.63 / 0.27   0.05 / 0.31   1.55 / 0.29
register port  clock to output, early - / 0.63      - / 1.88      - / 0.46      - / 1.60
register port  reset to output, late  0.24 / -      1.83 / -      0.03 / -      1.64 / -
register port  reset to output, early - / 0.28      - / 1.69      - / 0.13      - / 1.57
scan           setup                  0.17 / 0.13   0.13 / 0.23   0.05 / 0.10   0.09 / 0.14
scan           hold                   0.17 / 0.14   0.20 / 0.11   0.09 / 0.10   0.12 / 0.10
scan           clock to output, late  0.22 / 0.55   1.62 / 0.40   0.15 / 0.43   1.62 / 0.46
scan           clock to output, early - / 0.66      - / 1.80      - / 0.32      0.02 / 1.66
============== ====================== ============= ============= ============= =============

A hold check at the DPU timed with the models is optimistic by at most
0.20 ps at the block's inputs and 0.02 ps at a DPU register that an output
feeds, at these two points (``g1250``: 0.23 and 0.05 ps). Every arc of
``g1125`` lies within its allowance but for 30 arcs at 80 ps and 46.08 fF,
and every arc of ``g1250`` but for 16 arcs, which are the open items listed
under Changes in release 1.4. The same check holds the pins of the abstract, both
models, the netlist, the pin order and both hand-off constraint files to each
other (872 ports, their directions and buses), and the abstract's outline to
the die. The hand-off SPEF equals sign-off's extraction on all 39,241 nets of
``g1125`` and all 39,549 nets of ``g1250``.

Scan
----

The block has 16 scan chains, each from ``scan_in[c]`` to ``scan_out[c]``,
listed with their order in the chain files of the views. ``scan_en`` selects
the scan input of every scan flip-flop and the test enable of every clock
gate. It is held at 0 in mode ``func`` and at 1 in mode ``shift``, where both
clock ports run at 10 ns.

========= ============ ======================= ==========
Chains    Clock        Flip-flops a chain      Inverting
========= ============ ======================= ==========
0 to 14   ``core_clk`` 416 in chains 0, 3, 7   chains of
                       and 11, 417 in the      417 flops
                       other eleven
15        ``cfg_clk``  83                      yes
========= ============ ======================= ==========

The scan flip-flop of the kit has only an inverted output, so a chain of odd
length inverts its data from ``scan_in`` to ``scan_out``. The four flip-flops
of the two reset synchronizers are on no chain. Run
``build/g1125/signoff/release`` signs off shift at SS with +200.7 ps of setup
slack, and run ``build/g1250/signoff/release`` with +117.7 ps.

Changes in release 1.4
----------------------

Release 1.4 lowers the block's power. The accumulator skips the stage 2 read
of a beat that a forward covers or whose row is known to be clean, and the
wide register banks that hold their value are clocked through gates
(Specification, section Clock gating). The die, the pins and the abstract
are those of release 1.3, so the DPU keeps its floorplan, routing, bumps and
pin order, and takes the other views anew:

=========================== ==========================================================
View                        Release 1.4 against release 1.3 (commit 5c5864d)
=========================== ==========================================================
abstract, pin order         equal byte for byte in both grades (``cmp`` with the
                            files of commit 5c5864d)
SS and FF timing models     rebuilt, port arcs and insertion delay below
hand-off constraints        equal but for the ``-reference_pin`` of each delay,
                            which names another register clock pin
scan chain list and order   rebuilt, with the chain lengths of Scan
netlist, SPEF, GDS          rebuilt
=========================== ==========================================================

The port budgets, the latency, the rate and the behaviour at every port are
those of release 1.3. In cycles in which ``egr_tvalid`` is low, ``egr_tdata``,
``egr_tuser`` and ``egr_tlast`` can take other values than in release 1.3,
because the egress port register is clocked only while a beat is on the port or
one is ready to refill it; they have no meaning in those cycles (Interface,
section Egress rows), so a DPU testbench compares them only on a transfer.

``make views-compare`` sets the built models of a grade against those of
release 1.3, group by group, at 20 ps transitions and 5 fF. Each entry below
is the change of the group's worst arc, release 1.4 minus release 1.3, in ps.
The worst arc is the largest setup and hold figure and the latest and
earliest clock-to-output arc, and for a reset the latest reset-to-output arc.
A positive change of a setup, hold or late figure, or a negative change of an
early one, asks more of the DPU.

``g1125``:

=================== ========= ========= ================= ========= ========= =================
Group               Setup SS  Hold SS   Output SS,        Setup FF  Hold FF   Output FF,
                                        late / early                          late / early
=================== ========= ========= ================= ========= ========= =================
ingress             +36.0     -9.0      -16.6 / -15.4     +9.1      +5.4      +1.0 / +0.2
descriptor          -3.0      +6.2      -4.0 / -1.9       -6.4      +5.2      +2.2 / +3.2
egress              +2.7      +10.2     -69.8 / -0.2      -8.7      +14.1     -34.1 / +1.8
register port       -28.0     -66.8     -43.3 / +40.9     +0.0      -51.0     -34.7 / +10.2
scan, ``core_clk``  -5.7      +16.2     -58.9 / +61.0     -7.2      +4.4      -40.8 / +29.3
scan, ``cfg_clk``   +5.8      -4.3      -181.6 / -190.0   +6.8      -7.7      -88.0 / -87.9
``core_rst_n``      -79.6     +47.8     -51.3             -44.5     +32.7     -26.4
``cfg_rst_n``                           +43.0                                 +15.7
=================== ========= ========= ================= ========= ========= =================

``g1250``:

=================== ========= ========= ================= ========= ========= =================
Group               Setup SS  Hold SS   Output SS,        Setup FF  Hold FF   Output FF,
                                        late / early                          late / early
=================== ========= ========= ================= ========= ========= =================
ingress             -38.7     +0.1      +4.8 / -0.9       -23.1     +7.2      +7.1 / +6.0
descriptor          +20.0     -0.1      +4.9 / +1.4       +3.1      +7.1      +11.4 / +10.3
egress              +2.6      -0.7      -33.5 / -13.6     -7.3      +6.7      -17.7 / -3.3
register port       +108.4    -43.1     -32.0 / -48.4     +80.1     -37.8     -37.6 / -27.7
scan, ``core_clk``  +0.2      -1.3      -42.5 / +1.5      -5.2      +4.1      -4.1 / +6.4
scan, ``cfg_clk``   -1.9      -11.8     -16.1 / -10.3     +8.7      -13.7     -30.7 / -26.1
``core_rst_n``      +3.6      +36.9     +15.1             +1.1      +20.4     +10.4
``cfg_rst_n``                           -140.5                                -64.0
=================== ========= ========= ================= ========= ========= =================

The ``core_rst_n`` rows give the latest of its arcs to ``ing_tready``,
``dsc_ready`` and ``egr_tvalid``, and the ``cfg_rst_n`` rows its arc to
``cfg_ack``. The setup and hold of ``cfg_rst_n`` belong to the register port.
The models' clock tree paths of the port registers, in ps, least to
greatest:

========= ============ ================ ================ ================ ================
Grade     Clock        SS, 1.3          SS, 1.4          FF, 1.3          FF, 1.4
========= ============ ================ ================ ================ ================
``g1125`` ``core_clk`` 142.9 to 183.4   138.6 to 176.8   88.4 to 119.9    93.6 to 121.1
``g1125`` ``cfg_clk``  117.3 to 135.7   95.4 to 109.3    79.2 to 92.3     63.9 to 73.6
``g1250`` ``core_clk`` 144.9 to 186.4   134.6 to 197.8   88.1 to 122.1    90.7 to 147.6
``g1250`` ``cfg_clk``  135.6 to 156.7   99.7 to 114.2    90.1 to 101.8    66.3 to 74.9
========= ============ ================ ================ ================ ================

The changes that ask most of the DPU are the register port's setup in
``g1250`` (+108.4 ps at SS), the ingress setup in ``g1125`` (+36.0 ps at SS),
the descriptor setup in ``g1250`` (+20.0 ps at SS) and the hold of
``core_rst_n`` (+47.8 ps in ``g1125`` and +36.9 ps in ``g1250``, at SS).
Every port path of both layouts still meets the budgets of Port timing. On
the hold side, every hold figure of both grades stays at least 19.7 ps below
the least clock tree path of its clock (``g1250``, ingress at FF), and every
earliest clock-to-output arc at least 13.2 ps after the greatest (``g1250``,
egress at FF), so a DPU register balanced with the block's registers meets
them with that margin less its own skew. This holds for the largest early
change too, ``scan_out[15]`` of ``g1125`` at 190.0 ps earlier (361.5 ps at
SS). The ``cfg_clk`` paths are 15.3 to 42.5 ps shorter in both grades, and
the latest ``core_clk`` path of ``g1250`` grows by 11.3 ps at SS and 25.5 ps
at FF.

The views check of release 1.4 (``make views-check``, Port timing) leaves
these open items. A setup check at the DPU through one of these arcs is
optimistic by the model's error:

- At ``g1250`` the models' setup arc of ``dsc_valid`` for a falling input is
  11.9 ps below the layout's timing at SS (5.6 ps at FF), because the model
  writer's fall table is offset at both transitions that the check measures
  while the writer's own timer agrees with the layout within 0.1 ps.
- The late reset-to-output arcs at 80 ps and 46.08 fF, from ``core_rst_n`` to
  ``ing_tready``, ``dsc_ready`` and ``egr_tvalid`` and from ``cfg_rst_n`` to
  ``cfg_ack``, are 1.6 to 2.3 ps earlier than the layout in ``g1125`` (12
  arcs, up to 0.63 ps beyond the allowance) and those from ``core_rst_n`` 2.0
  to 2.6 ps earlier in ``g1250`` (12 arcs, up to 1.04 ps beyond). The
  writer's timer gives these paths 0.9 to 1.6 ps less than OpenSTA, and the
  models up to 1.1 ps less again.
- At ``g1125``, 18 late clock-to-output arcs of ``egr_tdata`` and
  ``egr_tuser`` (falling, 80 ps and 46.08 fF, 10 at SS and 8 at FF) are 2.39
  to 2.62 ps earlier than the layout, up to 0.16 ps beyond the allowance of
  2.46 ps at SS (2.39 ps at FF). The writer's timer alone stands 2.34 to
  2.45 ps below OpenSTA on them.

``make views-compare-case`` removes the pin ``cfg_req`` from the slow model,
and the comparison refuses the pair because the two views do not time the
same pins.

Revision 1
----------

Revision 1 changes the function of release 1.4's layouts by an ECO, in which
no cell of release 1.4 moves or is removed (Specification, section
Revisions). ``STALLS`` saturates, ``REVISION`` at 0x15 reads 1, and 36 spare
cell clusters and the revision cells are placed. The die, the pins, the
supply mesh, the feed points and the abstract are release 1.4's, so the DPU
keeps its floorplan, routing, bumps and pin order. Revision 1's views stand
in ``views/GRADE-r1/`` and release 1.4's in ``views/GRADE/`` of commit
4d6826d, whose ``make r1-layout`` builds revision 1 in
``build/GRADE/eco_r1/``.

=========================== ==========================================================
View                        Revision 1 against release 1.4 (commit 7635d0c)
=========================== ==========================================================
abstract, pin order         equal byte for byte in both grades
SS and FF timing models     rebuilt; port arcs within 1.4 ps of release 1.4's but for
                            the ``cfg_clk`` scan chain's output and ``dsc_valid`` of
                            ``g1250`` (below)
hand-off constraints        equal but for the ``-reference_pin`` of the delays,
                            which names the register nearest the mean clock
                            arrival and so may name another one
scan chain list and order   equal byte for byte; the spare flip-flops are on no
                            chain
netlist, SPEF, GDS          rebuilt
=========================== ==========================================================

``make r1-views-compare`` tables the models of a grade against release 1.4's
(``runs/figures/r1/``). Every group's worst port arc and clock tree path
moves by at most 0.4 ps at SS and FF, with two exceptions:

- The clock-to-output arcs of the ``cfg_clk`` scan chain (``scan_out[15]``)
  grow by 1.4 ps (``g1125``) and 32.5 ps (``g1250``) at SS, 13.5 ps at FF in
  ``g1250``. The chain ends at ``u_cfg_port/address_held[4]``, whose output
  now also feeds the select of the ``REVISION`` read, so its net has one more
  load and a longer route. The arc is used in shift mode only, whose 10 ns
  period it meets by far.
- ``g1250``'s setup arc of ``dsc_valid`` falling rises by 11.9 ps at SS and
  5.6 ps at FF. Release 1.4's models were low by that much, because the model
  writer follows no cell arc that starts at an output pin, such as a full
  adder's CON to SN, through which the worst path of that edge runs. Revision
  1's views add the lost setup to the port's wire before the model is
  written, and the models then agree with the layout within 0.06 ps. The
  block meets the descriptor budget in the layout as before.

The insertion delay of the port registers (``make clock-figures``) moves by
at most 0.2 ps at SS and FF in both grades. The spare flip-flops have their
clock pins tied low and add no clock sink. A later metal-only change that
uses one joins it to a leaf of the core clock tree, and that change must
compare these figures again.

Power and drop of revision 1 at SS, from the runs ``r1_record`` (full
encode) and ``r1_ir_sparse`` (sparse partial update) of each grade in the
working build:

========= ================= ======= ======== ============== ============== ============== ==============
Grade     Workload          Power   Current  Block, VDD     Block, VSS     DPU, VDD       DPU, VSS
========= ================= ======= ======== ============== ============== ============== ==============
``g1125`` full encode       44.1 mW 70.0 mA  0.91%, 5.7 mV  1.08%, 6.8 mV  1.09%, 6.9 mV  0.92%, 5.8 mV
``g1125`` sparse partial    35.3 mW 56.0 mA  0.81%, 5.1 mV  0.89%, 5.6 mV  1.19%, 7.5 mV  1.11%, 7.0 mV
          update
``g1250`` full encode       45.6 mW 72.5 mA  0.72%, 4.5 mV  1.09%, 6.9 mV  1.28%, 8.1 mV  0.91%, 5.7 mV
``g1250`` sparse partial    36.0 mW 57.1 mA  0.61%, 3.8 mV  0.92%, 5.8 mV  1.39%, 8.8 mV  1.08%, 6.8 mV
          update
========= ================= ======= ======== ============== ============== ============== ==============

The spare and revision cells do not switch. They add 4 uW of leakage
(1.582 to 1.586 mW in ``g1125``, 1.703 to 1.707 mW in ``g1250``), and the
worst points and drops of both rails are release 1.4's, so the DPU's share of
the drop is release 1.4's on both grades and workloads.

The views check leaves these open items on revision 1's views: the 12 late
reset-to-output arcs of each grade and the 18 egress clock-to-output arcs of
``g1125`` described above for release 1.4, unchanged. The ``dsc_valid`` arcs
of ``g1250`` pass.

Output stages of the timing models
----------------------------------

Every output of the block is driven by a buffer that stands at its pin, so
the port's net has a near capacitance of a few hundredths of a femtofarad at
the buffer and nearly all of its capacitance behind the wire, at the load.
Sign-off's timer takes the buffer's effective capacitance from the net's pi
model, and once the near capacitance is under a thousandth of the far one it
drops it and takes the far one whole. The model writer's timer keeps the full
pi model at every load. The two agree within 0.12 ps up to 11.52 fF, and
above that the buffer is later in sign-off's timer. On ``egr_tuser[0]`` of
``g1125`` at SS, 80 ps and 46.08 fF (pi model 0.044 fF, 116.7 ohm and
46.26 fF), the writer's timer takes 44.77 fF and gives the buffer 150.19 ps,
while sign-off's timer gives it 152.58 ps. The wire after the buffer is
5.65 ps in both.

The views stage therefore moves each late output table of both models after
the model is written. It times the output stage of every port, which is the
buffer and its wire, in both timers on the hand-off parasitics at each load
index of the tables, and adds the difference to the late tables of that port
and edge. The difference does not depend on the transition at the block's
pins. It is at most 1.0 ps at 23.04 fF, 2.4 ps at 46.08 fF, 5.1 ps at
92.16 fF and 10.6 ps at 184.32 fF. The early tables keep the writer's
figures, which lie on the safe side for hold. At 80 ps and 46.08 fF they are
up to 2.7 ps earlier than the layout. A table interpolates linearly between
its load indices, while sign-off's timer steps where it drops the near
capacitance, so a load between two indices can be pessimistic by up to the
step. ``cfg_ack`` of ``g1250``, whose late table has no index at 46.08 fF, is
1.7 ps later than the layout there.

The setup of an input edge whose worst path runs through a cell arc that
starts at an output pin is put on the port's wire before every model is
written (Revision 1). Release 1.4's models of ``g1250`` now carry it too, so
the setup of ``dsc_valid`` falling is 11.9 ps (SS) and 5.6 ps (FF) higher
than in the models first issued with release 1.4.

The models of ``views/GRADE/`` and ``views/GRADE-r1/`` were re-issued with
these changes. The abstract, the pin order, the constraints and the scan
files are unchanged byte for byte. ``make views-check`` on release 1.4's
layouts (reports ``build/GRADE/views_check/report.txt``) and the same check
on revision 1's layouts against the sign-off run ``r1_record``
(``build/GRADE/r1_views_check/report.txt``) find every one of the 13,368 arcs
of each grade within its allowance, and the check's bad inputs fail as they
must. Against the first issue, 1,217 arcs of ``g1125`` and 946 of ``g1250``
change in release 1.4's models, and 1,219 and 942 in revision 1's. The arcs
that were beyond their allowance, as model minus layout in ps before and
after the re-issue, from release 1.4's check of each grade (negative: the
model is optimistic for setup):

``g1125``, 80 ps and 46.08 fF:

========================================== ====== =============== ===============
Arc                                        Edge   SS              FF
========================================== ====== =============== ===============
``egr_tdata[27]``, late                    fall   -2.50 → -0.12   -2.41 → -0.06
``egr_tdata[31]``, late                    fall   -2.48 → -0.12   -2.41 → -0.05
``egr_tdata[50]``, late                    fall   -2.48 → -0.11   -2.35 → -0.01
``egr_tdata[67]``, late                    fall   -2.51 → -0.12   -2.39 → -0.04
``egr_tdata[85]``, late                    fall   -2.54 → -0.14   -2.42 → -0.05
``egr_tdata[87]``, late                    fall   -2.50 → -0.12   -2.40 → -0.03
``egr_tdata[90]``, late                    fall   -2.47 → -0.10   -2.38 → -0.04
``egr_tdata[111]``, late                   fall   -2.49 → -0.13   -2.40 → -0.06
``egr_tuser[0]``, late                     fall   -2.62 → -0.23   -2.44 → -0.09
``egr_tuser[15]``, late                    fall   -2.44 → -0.06   -2.39 → -0.03
``egr_tuser[24]``, late                    fall   -2.49 → -0.12   -2.37 → -0.04
``core_rst_n`` to ``dsc_ready``            fall   -2.00 → +0.03   -2.03 → -0.61
``core_rst_n`` to ``egr_tvalid``           fall   -2.01 → -0.03   -2.01 → -0.04
``core_rst_n`` to ``egr_tvalid``           rise   -2.02 → -0.21   -1.77 → +0.06
``core_rst_n`` to ``ing_tready``           fall   -2.27 → -0.17   -2.17 → -0.04
``core_rst_n`` to ``ing_tready``           rise   -2.18 → -0.21   -1.98 → +0.01
``cfg_rst_n`` to ``cfg_ack``               fall   -1.83 → -0.18   -1.64 → -0.01
========================================== ====== =============== ===============

``g1250``:

========================================== ====== =============== ===============
Arc                                        Edge   SS              FF
========================================== ====== =============== ===============
``dsc_valid``, setup, 20 ps and 5 fF       fall   -11.89 → +0.04  -5.60 → +0.04
``dsc_valid``, setup, 80 ps and 46.08 fF   fall   -11.86 → +0.06  -5.61 → +0.03
``core_rst_n`` to ``dsc_ready``            fall   -2.62 → -0.14   -2.59 → -0.80
``core_rst_n`` to ``dsc_ready``            rise   -2.39 → -0.07   -2.35 → +0.04
``core_rst_n`` to ``egr_tvalid``           fall   -2.48 → -0.05   -2.46 → +0.03
``core_rst_n`` to ``egr_tvalid``           rise   -2.26 → +0.02   -2.27 → +0.09
``core_rst_n`` to ``ing_tready``           fall   -2.32 → -0.04   -2.30 → +0.02
``core_rst_n`` to ``ing_tready``           rise   -2.04 → +0.08   -2.10 → +0.11
========================================== ====== =============== ===============

The reset-to-output rows are late arcs at 80 ps and 46.08 fF. Revision 1's
models move the same arcs to within 0.02 ps of these figures; their
``dsc_valid`` arcs passed before and do not change. Of the other changed
arcs, the largest moves and what they leave, in ps:

========= ====== ================================= ====== ===============
Grade     Corner Arc, 80 ps and 46.08 fF           Edge   Before → after
========= ====== ================================= ====== ===============
``g1125`` SS     ``egr_tuser[15]``, late           fall   -2.44 → -0.06
``g1125`` SS     ``egr_tuser[0]``, late            rise   -2.45 → -0.34
``g1125`` SS     ``scan_out[9]``, late             fall   -1.01 → +0.61
``g1250`` SS     ``ing_tready``, late              fall   -2.03 → +0.29
``g1250`` FF     ``dsc_ready``, late               fall   -2.51 → -0.72
``g1250`` FF     ``cfg_ack``, late                 rise   +0.21 → +1.72
========= ====== ================================= ====== ===============

At 20 ps and 5 fF no delay arc moves by more than 0.12 ps (``scan_out[4]``
rising at SS in ``g1125``, -0.10 → -0.21). The figures and tables of Port timing,
and the open items on these arcs under Changes in release 1.4 and Revision 1,
describe the models as first issued.

Revision 2
----------

Revision 2 changes the block in metal alone (specification, Revisions). Its
views are written by the same views stage, with the output-stage correction
above, and pass the views check on both grades. Its abstract equals release
1.4's byte for byte. Against revision 1's re-issued models at 20 ps and 5 fF,
every port arc of both grades and both corners is within 0.3 ps, but the core
reset's setup arc of ``g1250`` at SS, which is 0.5 ps shorter (244.1 against
243.6 ps). The scan chain of the core clock that takes the flag's flip-flop is
one flop longer and no longer inverting: chain 13 of both grades, 418 flops
(``lrc_updater_scan_chains.txt`` and ``lrc_updater_scan_order.txt`` of
``views/GRADE-r2``). The DPU's scan patterns
for revision 2 must use these files. The port registers' insertion delay and
skew are within 0.4 ps of revision 1's at SS and FF (run record "Revision 2").

Revision 3
----------

Revision 3 mends two faults of the RTL (Specification, section Revisions), so
each grade is laid out anew from ``rtl/`` with release 1.4's floorplan, grid,
pins and flow and a spare stage before the clock tree (Floorplan, section
Spares). At the ports, a flush releases a window half only once the zero write
of the half's last dirty word has been granted, so the write-back of a later
beat always reads the zeroed word. ``RESET_SEEN`` is set from the core's
initialized flag, so it records every core reset, however short, and
``REVISION`` reads 3. Everything else at the ports is as in revision 2. The
die, the pins, the supply mesh and the feed points are release 1.4's, so the
DPU keeps its floorplan, routing, bumps and pin order. Revision 3's views stand
in ``views/GRADE/``, and revision 1's and 2's in ``views/GRADE-r1/`` and
``views/GRADE-r2/`` of commit 4d6826d.

=========================== ==========================================================
View                        Revision 3 against revision 2 (commit 4d6826d)
=========================== ==========================================================
abstract, pin order         equal byte for byte in both grades, and so equal to
                            release 1.4's
SS and FF timing models     rebuilt, largest changes below
hand-off constraints        equal but for the ``-reference_pin`` of the delays and
                            for the pin of the ``RESET_SEEN`` crossing in its two
                            exceptions, ``u_cfg_port/u_core_init_sync/meta`` in
                            place of ``u_cfg_port/u_core_reset_sync/meta``
scan chain list and order   rebuilt, stitched anew
netlist, SPEF, GDS          rebuilt
=========================== ==========================================================

In both grades the ``core_clk`` chains 0, 5 and 10 hold 416 flops and the
other twelve 417, and chain 15 holds 83 (``lrc_updater_scan_chains.txt`` of
``views/GRADE/``), so the chains of 417 and 83 flops invert. The spare
flip-flops are on no chain. The DPU's scan patterns for revision 3 must use
the chain and order files of ``views/GRADE/``.

``scripts/views_compare.py`` sets each grade's models against revision 2's
(``views/GRADE-r2/`` of commit 4d6826d) at 20 ps transitions and 5 fF. The
largest changes at SS, revision 2 to revision 3, in ps:

=================== ================================= ================ ================
Interface           Figure                            ``g1125``        ``g1250``
=================== ================================= ================ ================
ingress             setup                             145.1 → 38.0     60.4 → 109.8
egress              setup                             209.0 → 195.3    151.5 → 186.4
egress              reset to output, greatest         109.0 → 139.6    106.5 → 117.5
core reset          setup                             243.5 → 261.4    243.6 → 229.4
core reset          hold                              90.8 → 79.9      95.5 → 52.4
register port       setup                             414.7 → 440.2    448.0 → 369.7
register port       hold                              -7.2 → 9.0       5.1 → 43.1
register port       clock to output, greatest         507.4 → 543.6    519.4 → 573.8
scan, ``cfg_clk``   clock to output, greatest         395.6 → 546.9    518.3 → 484.6
clock tree          ``core_clk``, greatest            176.8 → 200.2    197.8 → 186.2
clock tree          ``cfg_clk``, greatest             109.3 → 128.9    114.2 → 131.9
=================== ================================= ================ ================

At FF no figure moves by more than 60.6 ps (the earliest clock-to-output arc
of the ``cfg_clk`` chain in ``g1125``). A rise of a setup, hold or late
figure, or a fall of an early one, asks more of the DPU. The largest rises are
those of ``scan_out[15]`` in ``g1125`` (+151.3 ps), an arc that serves in mode
``shift`` only, and of ``g1250``'s register port clock to output (+54.3 ps),
ingress setup (+49.4 ps) and register port hold (+38.0 ps). No earliest
clock-to-output arc falls by more than 27.2 ps (``g1250``, ``core_clk``
chains). Every port path of both grades meets its budget of Port timing at
sign-off (runs ``build/GRADE/signoff/record``). The worst ``core_clk`` port
path at SS is ``dsc_valid`` to ``u_dispatch/dsc_ready_reg`` in ``g1125``
(+65.5 ps) and ``egr_tready`` to ``u_flush/credit[2]`` in ``g1250``
(+26.3 ps), and every ``core_clk`` port register lies within 4.6 ps
(``g1125``) and 5.9 ps (``g1250``) of the mean clock arrival at SS, against
limits of 44.4 and 40 ps.

Power and drop of revision 3 at SS, from the runs
``build/GRADE/signoff/record`` (full encode) and
``build/GRADE/signoff/ir_sparse`` (sparse partial update):

========= ================= ======= ======== ============== ============== ============== ==============
Grade     Workload          Power   Current  Block, VDD     Block, VSS     DPU, VDD       DPU, VSS
========= ================= ======= ======== ============== ============== ============== ==============
``g1125`` full encode       44.6 mW 70.8 mA  0.93%, 5.9 mV  1.08%, 6.8 mV  1.07%, 6.7 mV  0.92%, 5.8 mV
``g1125`` sparse partial    35.6 mW 56.6 mA  0.81%, 5.1 mV  0.88%, 5.5 mV  1.19%, 7.5 mV  1.12%, 7.1 mV
          update
``g1250`` full encode       45.9 mW 72.8 mA  0.74%, 4.7 mV  1.09%, 6.9 mV  1.26%, 7.9 mV  0.91%, 5.7 mV
``g1250`` sparse partial    36.1 mW 57.3 mA  0.64%, 4.1 mV  0.84%, 5.3 mV  1.36%, 8.5 mV  1.16%, 7.3 mV
          update
========= ================= ======= ======== ============== ============== ============== ==============

Against revision 2 (``g1125`` 44.09 and 35.30 mW, ``g1250`` 45.65 and
35.97 mW), ``g1125`` draws 0.54 mW more on the full-encode workload and
0.35 mW more on the sparse one, and ``g1250`` 0.21 and 0.11 mW more. Every
drop is within 0.03 points of revision 2's, but for the VSS drop of
``g1250``'s sparse workload, which is 0.08 points lower. The full-encode
workload binds, so under one ``g1125`` instance the DPU's grid may drop at
most 0.92% (5.8 mV) on VSS and 1.07% (6.7 mV) on VDD, and under a ``g1250``
instance 0.91% (5.7 mV) and 1.26% (7.9 mV). On that workload the worst VSS
point of both grades is the clock buffer of the first accumulator memory at
(7.29, 95.58) um, and the worst VDD point a core clock leaf buffer,
``clkbuf_leaf_10_core_clk`` at (79.16, 83.97) um in ``g1125`` and
``clkbuf_leaf_41_core_clk`` at (54.35, 63.45) um in ``g1250``.

Compact derivative
------------------

The compact derivative (``lrc_updater-g1125-compact``) is revision 3 of
``g1125`` in a smaller outline, with its own views in
``views/g1125-compact/``. Its ports, their behaviour, the port budgets, the
register clock and scan shift are those of revision 3, so it can replace a
``g1125`` instance wherever the DPU's floorplan gives it the new outline, pin
positions and feed points. Its figures come from the runs
``build/g1125-compact/signoff/record`` (full encode) and
``build/g1125-compact/signoff/ir_sparse`` (sparse partial update) and from its
views, and those of ``g1125`` from the runs of the same names in
``build/g1125/`` and from ``views/g1125/``.

=================== ===================================== =====================================
Item                ``g1125``                             compact derivative
=================== ===================================== =====================================
outline             157.626 x 100.44 um, 15,832 um2       147.042 x 91.80 um, 13,498 um2
south pins          760 on M5 from x = 1.16 to 156.44 um  760 on M5 from x = 1.16 to 145.88 um
west pins           112 on M4, 0.877 um apart             112 on M4, 0.80 um apart
pin order, layers   release 1.4's                         release 1.4's
VDD feed points     12, (10 + 40i, 12 + 40j) um           12, (10 + 40i, 8 + 40j) um
VSS feed points     8, (30 + 40i, 32 + 40j) um            6, (30 + 40i, 28 + 40j) um, i = 0 to 2
=================== ===================================== =====================================

The pins keep their order along each edge and their layers, and only their
positions change (``make compact-lef-compare`` compares each pin's name,
direction, use, layer, edge and rank with release 1.4's abstract). The DPU's
wires to the block must be drawn again.

Placement rule for the DPU: the derivative must sit on the bump array with
its die origin 4 um higher against the array than a released instance, so
that the array's VDD points fall at (10 + 40i, 8 + 40j) um and its VSS
points at (30 + 40i, 28 + 40j) um of the block. On the released alignment the
die's height of 91.8 um would leave VDD no row of points over the accumulator
row, and the grid estimate of the placed design gave 4.01% VDD drop against
1.90% at the chosen alignment (floorplan document, "Compact derivative").

Power and drop at SS, per instance:

=================== ======= ======== ============== ============== ============== ==============
Workload            Power   Current  Block, VDD     Block, VSS     DPU, VDD       DPU, VSS
=================== ======= ======== ============== ============== ============== ==============
full encode         44.2 mW 70.2 mA  0.94%, 5.9 mV  1.21%, 7.6 mV  1.06%, 6.7 mV  0.79%, 5.0 mV
sparse partial      35.3 mW 56.1 mA  0.80%, 5.1 mV  1.02%, 6.4 mV  1.20%, 7.5 mV  0.98%, 6.2 mV
update
=================== ======= ======== ============== ============== ============== ==============

The derivative draws 0.43 mW less than revision 3's ``g1125`` on the
full-encode workload (44.63 mW) and 0.31 mW less on the sparse one
(35.65 mW). Its VDD drops are within 0.01 points of ``g1125``'s, and its VSS
drops are 0.13 and 0.14 points higher, since the current spreads to fewer VSS
points, so the DPU's grid may drop 0.14 points less on VSS under a derivative
than under a ``g1125`` instance. The worst point of both rails and both
workloads is the core clock leaf buffer ``clkbuf_leaf_6_core_clk``, at
(29.92, 87.75) um for VDD and (29.92, 88.02) um for VSS.

The timing models are the derivative's own. The main differences from
revision 3's ``g1125`` models, at SS with 20 ps transitions and 5 fF
(``scripts/views_compare.py`` on the slow models of ``views/g1125/`` and
``views/g1125-compact/``), in ps:

============================== ========================= ===================== ========
Interface                      Figure                    ``g1125``, revision 3 compact
============================== ========================= ===================== ========
ingress inputs                 setup                     38.0                  45.1
descriptor inputs              setup                     173.5                 190.5
egress inputs                  setup                     195.3                 236.6
egress outputs                 clock to output, greatest 356.5                 373.0
core reset input               setup                     261.4                 324.8
register port inputs           setup                     440.2                 426.7
register port outputs          clock to output, greatest 543.6                 527.7
scan, ``cfg_clk`` chain        clock to output, greatest 546.9                 420.3
clock tree ``cfg_clk``         greatest                  128.9                 132.5
clock tree ``core_clk``        greatest                  200.2                 185.9
============================== ========================= ===================== ========

Every port path meets its budget at sign-off (run
``build/g1125-compact/signoff/record``), and the worst ``core_clk`` port path
at SS is ``dsc_valid`` to ``u_dispatch/count[2]``, +51.8 ps. At SS the
``core_clk`` port registers lie within 14.5 ps of their mean clock arrival of
172.4 ps and the register port's within 6.5 ps of their mean of 119.1 ps,
against 4.6 and 1.6 ps in ``g1125`` (clock checks of the two runs
``record``).
