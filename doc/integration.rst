Integration
===========

The DPU places two instances of ``lrc_updater``, one in each data pipe. Each
instance is the same flat hard macro and is taken at the top level as an
abstract, two timing models and the hand-off constraints. Nothing inside the
block is seen or changed at the top.

The block comes in two speed grades, ``g1125`` (1.125 GHz) and ``g1250``
(1.25 GHz), described under Speed grades. Unless a figure names its grade, it
is ``g1125``'s. Figures in this document come from the committed views, from the sign-off of
the released layout (run ``release``, whose layout releases 1.1 and 1.2
rebuilt byte for byte), from the power and drop runs of that layout at the slow corner
(runs ``ss_full`` and ``ss_sparse``, equal to those of releases 1.1 and 1.2), from the clock
figures of the final layout (``make clock-figures``) and from the check of the
views against the layout (``make views-check``).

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
the drop (see Power). One that runs ``core_clk`` between 1.125 and 1.25 GHz
needs ``g1250``. A DPU built with one grade changes to the other by taking
the other grade's models, netlist, SPEF and GDS; its floorplan, routing and
bumps stay. ``make layout GRADE=g1250`` builds the faster grade and
``make signoff GRADE=g1250`` signs it off.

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
that ``make views`` writes. In run ``release 1.2`` all eight are equal. The netlist
and parasitics are not committed and are taken from the build.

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
``u_cfg_port/data_held[2]$_DFFE_PP_/CLK``), so they can be read only where
the block's netlist is linked and its parasitics are annotated. With the
abstract and the timing models those pins do not exist, and the DPU
constrains the block's ports with its own constraints instead. The timing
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
worst point leaves of 2%:

========= =============================== ======= ======== ============== ============== ============== ==============
Grade     Workload, run                   Power   Current  Block, VDD     Block, VSS     DPU, VDD       DPU, VSS
========= =============================== ======= ======== ============== ============== ============== ==============
``g1125`` full encode, ``ss_full``        54.3 mW 86.2 mA  0.90%, 5.7 mV  1.21%, 7.6 mV  1.10%, 6.9 mV  0.79%, 5.0 mV
``g1125`` sparse partial update,          44.7 mW 70.9 mA  0.73%, 4.6 mV  0.92%, 5.8 mV  1.27%, 8.0 mV  1.08%, 6.8 mV
          ``ss_sparse``
``g1250`` full encode, ``release``        56.4 mW 89.6 mA  0.80%, 5.1 mV  1.24%, 7.8 mV  1.20%, 7.5 mV  0.76%, 4.8 mV
``g1250`` sparse partial update,          46.2 mW 73.3 mA  0.68%, 4.3 mV  0.95%, 6.0 mV  1.32%, 8.3 mV  1.05%, 6.6 mV
          ``ir_sparse``
========= =============================== ======= ======== ============== ============== ============== ==============

Power and current are per instance, and the runs are those of each grade's
released layout. The full-encode workload binds in both grades. Under one
``g1125`` instance the DPU's grid may drop at most 0.79% (5.0 mV) on VSS and
1.10% (6.9 mV) on VDD at every feed point; under a ``g1250`` instance, 0.76%
(4.8 mV) on VSS and 1.20% (7.5 mV) on VDD. The faster grade draws 3.4 mA
more on that workload, and its VSS share is 0.16 mV smaller, because its
worst VSS point, the same memory clock buffer at the north-west corner,
drops 7.79 mV against 7.62 mV, and its VDD share is 0.6 mV larger. In ``g1125``,
59.3 mA of the full-encode current is in the memories. These figures are
estimates, since the memories' power is their typical Liberty plus the
specification's estimate at every corner. At the typical corner (0.7 V) the
full-encode workload of ``g1125`` drew 58.1 mW and 82.9 mA and dropped 0.80%
and 1.01% (run ``release``).

Layers and obstructions
-----------------------

The abstract obstructs M1 to M9 and the six threshold-voltage layers over the
whole die. The top level routes nothing over the block on any layer and
reaches it only at the signal pins on the south and west edges and at the VDD
and VSS pins on M9. Inside, signals route on M2 to M7 (clocks on M4 to M7),
cell pins are on M1, and M8 and M9 carry only the mesh. Run ``release`` finds
no net above M7.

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
of the final layout (``make clock-figures``), with the port's driving cell
included:

============== ============== ==================== ======== ==================== ========
Clock          Sinks          SS (ps)              SS skew  FF (ps)              FF skew
============== ============== ==================== ======== ==================== ========
``core_clk``   6,250 flops    166.8 to 185.8       18.9     98.4 to 115.3        16.9
``core_clk``   34 clock gates 124.8 to 136.4       11.7     73.9 to 85.6         11.8
``core_clk``   18 memory      182.0 to 187.5                109.1 to 115.7
               clock pins
``cfg_clk``    85 flops       124.4 to 129.5       5.1      81.8 to 85.4         3.7
============== ============== ==================== ======== ==================== ========

The memory clock pins arrive 8 to 13 ps after the mean of the ``core_clk``
flops at SS (174.3 ps in run ``release``) and 4 to 11 ps after it at FF
(105.0 ps). The registers of each port group arrive within these spreads:

============== ========= ========= ========== ========== ==========
Interface      Side      Clock     Registers  SS skew    FF skew
                                              (ps)       (ps)
============== ========= ========= ========== ========== ==========
ingress        inputs    core_clk  534        8.1        11.6
ingress        outputs   core_clk  1          0          0
descriptor     inputs    core_clk  124        3.9        4.4
descriptor     outputs   core_clk  1          0          0
egress         inputs    core_clk  181        16.4       14.8
egress         outputs   core_clk  162        16.4       14.8
register port  inputs    cfg_clk   45         4.9        3.6
register port  outputs   cfg_clk   33         0.8        0.9
core reset     inputs    core_clk  18         7.8        7.8
============== ========= ========= ========== ========== ==========

Sign-off holds every ``core_clk`` port register within 44.4 ps (5% of the
period) of the mean, and the farthest lies 11.5 ps from it at SS in run
``release``.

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

Inside the block the worst port paths of the final layout
(``make worst-paths``) keep this slack against those budgets, in ps:

=============================== =========== ===========
Port paths                      Setup, SS   Hold, FF
=============================== =========== ===========
ingress inputs                  +219.8      +13.8
``ing_tready``                  +90.6       +77.7
descriptor inputs               +53.1       +13.4
``dsc_ready``                   +69.6       +70.6
``egr_tready``                  +82.2       +27.0
egress outputs                  +77.8       +60.9
register port inputs            +311.2      +13.5
register port outputs           +311.2      +21.5
``core_rst_n`` to its           +478.6      +46.8
synchronizer
=============================== =========== ===========

The worst setup path of each handshake output starts at ``core_rst_n`` and
runs through the output's reset gate, and that of the register port runs from
``cfg_rst_n`` through its gate to ``cfg_ack``. The hold figure of the register
port inputs and the ``core_rst_n`` row are the recovery and removal of the
resets at their synchronizers.

The same port paths of ``g1250``, at 800 ps with the same budgets (run
``release`` of that grade):

=============================== =========== ===========
Port paths                      Setup, SS   Hold, FF
=============================== =========== ===========
ingress inputs                  +142.4      +14.4
``ing_tready``                  +78.3       +62.7
descriptor inputs               +38.2       +19.9
``dsc_ready``                   +47.4       +42.3
``egr_tready``                  +50.0       +24.4
egress outputs                  +80.2       +50.8
register port inputs            +131.8      +28.6
register port outputs           +131.8      +88.0
``core_rst_n`` to its           +388.2      +40.6
synchronizer
=============================== =========== ===========

In ``g1250`` the reset trunk from ``core_rst_n`` runs on M6 and M7, every
output buffer stands at its pin, and the four reset-gated outputs have
``BUFx6f`` buffers, so each reset-to-output path keeps at least 47 ps.

The figures below are ``g1125``'s. ``scripts/liberty_ports.py`` prints
those of ``views/g1250/`` as well.

The timing models give the following figures at the clock pin, worst over the
pins of each group, for 20 ps transitions at the clock and data pins and 5 fF
on every output. They include the block's insertion delay, which is why most
hold figures are positive. The models are written without the constraints'
driving cells, so the DPU's own drivers and wires set the transitions at the
pins.
``python3 scripts/liberty_ports.py`` prints these figures from the two views,
and takes other transitions and loads as options.

============================== ====== ========= ========= ========= =========
Inputs                         Timed  Setup SS  Hold SS   Setup FF  Hold FF
                               pins   (ps)      (ps)      (ps)      (ps)
============================== ====== ========= ========= ========= =========
ingress                        530    109       89        36        65
descriptor                     28     186       86        90        65
egress (``egr_tready``)        1      206       70        99        54
``core_rst_n``                 1      323       43        168       37
register port                  43     442       60        185       52
``scan_in[0:14]``              15     131       74        38        62
``scan_in[15]``                1      142       -62       45        -3
============================== ====== ========= ========= ========= =========

The descriptor's reserved bits 63:27 and ``scan_en`` have no arc in the
models, since the block never reads the former and holds the latter at 0 in
mode ``func``.

============================== ====== ============ ============ ============ ============
Outputs                        Timed  Clock to     Clock to     Reset to     Reset to
                               pins   output SS    output FF    output SS    output FF
                                      (ps)         (ps)         (ps)         (ps)
============================== ====== ============ ============ ============ ============
ingress (``ing_tready``)       1      327 to 357   186 to 197   200 to 214   113 to 119
descriptor (``dsc_ready``)     1      315 to 335   178 to 189   141 to 149   83 to 88
egress                         162    295 to 444   168 to 240   174 to 189   99 to 109
register port                  33     307 to 551   180 to 290   53 to 60     33 to 35
``scan_out[0:14]``             15     259 to 581   152 to 316
``scan_out[15]``               1      552 to 576   299 to 311
============================== ====== ============ ============ ============ ============

Each range runs from the fastest early arc to the slowest late arc of the
model. The reset arcs run from ``core_rst_n`` to ``ing_tready``,
``dsc_ready`` and ``egr_tvalid``, and from ``cfg_rst_n`` to ``cfg_ack``.

The setup and hold arcs of the models contain the constraints' 5% derates,
but the delay arcs (clock to output and reset to output) are nominal. The DPU
must therefore apply its own derates to the block's cell, as it does to its
other cells. Clock uncertainty is in neither.

``make views-check`` times the final netlist at SS and at FF, each corner in
a session of its own, with sign-off's parasitics of run ``release`` under the
hand-off constraints of mode ``func``, and holds both models to it pin by
pin, at 20 ps and 5 fF and at 80 ps and 46.08 fF (run record "Timing models
and abstract against the final layout"). An arc is optimistic where a setup
or hold figure, or a late delay, is below the layout's, or an early delay
above it. Optimism is allowed up to the agreement of the writer's timer with
OpenSTA, measured on the same port arcs and parasitics in the same run (at
most 0.28 ps on hold, 1.91 ps on setup and 2.66 ps on delay arcs), plus the
table's interpolation error and rounding. Pessimism is allowed up to 5 ps on
``core_clk`` arcs and 50 ps on ``cfg_clk`` arcs, half the step of 10 ps and
0.1 ns in which the specification states the port budgets, so that no plan of
the DPU's side of a port changes. The worst optimistic / worst pessimistic
model-against-layout figure of each pin group, in ps ("-": no arc on that
side; a reset-to-output arc belongs to its reset's group):

============== ====================== ============= ============= ============= =============
Pin group      Check                  SS 20/5       SS 80/46.08   FF 20/5       FF 80/46.08
============== ====================== ============= ============= ============= =============
ingress        setup                  0.01 / 0.10   - / 0.11      0.04 / 0.07   0.03 / 0.07
ingress        hold                   0.11 / 0.09   0.12 / 0.08   - / 0.11      - / 0.09
ingress        clock to output, late  0.21 / 0.01   2.14 / -      0.10 / 0.04   2.11 / -
ingress        clock to output, early - / 0.75      - / 2.41      - / 0.46      - / 2.15
descriptor     setup                  - / 0.11      - / 0.12      0.06 / 0.02   0.05 / 0.02
descriptor     hold                   0.02 / 0.06   0.03 / 0.05   0.01 / 0.08   0.01 / 0.07
descriptor     clock to output, late  0.23 / -      2.58 / -      0.08 / -      2.64 / -
descriptor     clock to output, early - / 0.75      - / 2.90      - / 0.30      - / 2.65
egress         setup                  - / 0.06      0.03 / 0.03   0.05 / -      0.02 / -
egress         hold                   0.10 / -      0.12 / -      0.01 / 0.02   - / 0.04
egress         clock to output, late  0.45 / 0.51   2.22 / 0.38   0.18 / 0.20   2.06 / 0.40
egress         clock to output, early - / 0.78      - / 2.41      - / 0.53      - / 2.18
core reset     setup                  - / 0.04      - / 0.06      0.04 / -      0.04 / 0.00
core reset     hold                   0.01 / 0.08   0.01 / 0.08   - / 0.06      - / 0.05
core reset     reset to output, late  0.44 / -      2.96 / -      0.24 / -      2.85 / -
core reset     reset to output, early - / 0.57      - / 2.85      - / 0.37      - / 2.67
register port  setup                  0.30 / 0.31   0.29 / 0.23   0.14 / 0.15   0.17 / 0.10
register port  hold                   0.21 / 0.27   0.16 / 0.28   0.12 / 0.18   0.09 / 0.20
register port  clock to output, late  0.06 / 0.49   1.64 / 0.59   - / 0.30      1.38 / 0.31
register port  clock to output, early 0.10 / 0.89   0.05 / 1.73   - / 0.26      0.06 / 1.56
register port  reset to output, late  0.12 / -      1.66 / -      0.05 / -      1.57 / -
register port  reset to output, early - / 0.14      - / 1.52      - / 0.07      - / 1.48
scan           setup                  0.18 / 0.18   0.16 / 0.16   0.12 / 0.11   0.13 / 0.11
scan           hold                   0.21 / 0.17   0.21 / 0.15   0.04 / 0.11   0.02 / 0.13
scan           clock to output, late  0.04 / 0.53   1.30 / 0.90   0.08 / 0.56   1.47 / 0.65
scan           clock to output, early - / 0.62      - / 1.72      0.05 / 0.43   0.13 / 1.57
============== ====================== ============= ============= ============= =============

A hold check at the DPU timed with the models is optimistic by at most
0.21 ps at the block's inputs and 0.13 ps at a DPU register that an output
feeds, at these two points. Every arc lies within its allowance except five
reset-to-output late arcs at 46.08 fF, ``core_rst_n`` to ``dsc_ready`` (both
edges, SS and FF) and to ``ing_tready`` (falling, SS), which stand up to
2.96 ps optimistic, 0.59 ps beyond the allowance: the writer's timer gives
the output buffer at that load 2.4 ps less than OpenSTA, and the models a
further 0.4 to 0.7 ps less. A setup check at the DPU through these arcs is
that much optimistic, and only towards heavy loads. The same check holds the
pins of the abstract, both models, the netlist, the pin order and both
hand-off constraint files to each other (872 ports, their directions and
buses), and the abstract's outline to the die.

The views of ``g1250`` pass the same check but for eleven reset-to-output
late arcs at 46.08 fF, from ``core_rst_n`` to ``dsc_ready`` (both edges, SS
and FF), ``egr_tvalid`` (both edges, SS and FF) and ``ing_tready`` (rising at
SS, both at FF), which stand up to 2.49 ps optimistic and 0.69 ps beyond the
allowance. Their hold arcs are at most 0.12 ps optimistic, and their hand-off
SPEF equals sign-off's extraction on all 41,636 nets.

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
0 to 14   ``core_clk`` 416 in chains 0, 2, 4,  chains of
                       6, 8, 10 and 12, 417 in 417 flops
                       the other eight
15        ``cfg_clk``  83                      yes
========= ============ ======================= ==========

The scan flip-flop of the kit has only an inverted output, so a chain of odd
length inverts its data from ``scan_in`` to ``scan_out``. The four flip-flops
of the two reset synchronizers are on no chain. Run ``release`` signs off
shift at SS with +178 ps of setup slack.
