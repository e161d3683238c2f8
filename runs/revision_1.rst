Revision 1
==========

Revision 1 changes the block's function on release 1.4's taped-out layouts
of both grades. ``STALLS`` saturates at 0xFFFFFFFF instead of wrapping, and a
read-only ``REVISION`` register at 0x15 reads 1 (Specification, section
Revisions). The change is an ECO on each grade's routed release 1.4 database
(``build/GRADE/backend/final.odb``, which make rebuilds byte for byte), in
which no cell of that database moves or is removed. The same ECO places the
revision cells and spare cell clusters, so that a later change can be made in
metal alone. ``rtl/`` and ``tb/`` are release 1.4's. The RTL change is
``eco/r1/revision1.patch``, which ``make r1-rtl`` applies to a copy in
``build/GRADE/r1/rtl``, and ``make r1-synth`` synthesizes that copy with
release 1.4's synthesis script for sign-off's ``equiv``.

RTL change
----------

The patch masks the stall event when the counter is all ones (byte 3 all ones
and the three lower byte flags set) before it reaches the four byte carries,
so no byte gate of the counter opens at saturation. It adds the wrapper
``lrc_revision`` (``u_cfg_regs/u_revision``), whose four bits each have a
tie-high and a tie-low cell, and the read multiplexer returns it at 0x15.
``ID`` is unchanged.

The ECO stage
-------------

``flow/eco_r1.tcl`` (``make r1-eco``, folder ``build/GRADE/eco_r1``) starts
from the final database of the grade, with both corners and the sign-off
parasitics of the start layout read back. It finds what it touches by name
and by kind of cell, never by one build's instance names:

- the stall counter's byte 3 registers and byte flags
  (``u_cfg_regs/gen_counter[2].gen_byte[B]...``) and the stall event register,
  whose output pin (Q or QN) gives the polarity of its net;
- the read data registers ``u_cfg_regs/read_data[3:0]``, and the registers
  that start a direct read: the synchronized request, the acknowledge,
  ``u_init/initialized``, the access state and the held write flag and address
  of the register port.

It builds the saturation term (two OR5, one NOR3) and puts an OR2 between the
stall event register and every load of its net but the next scan input. It
builds the select of a direct read of 0x15 (AND4, OR4, NAND3, NOR3 and the
like from 14 register literals) and puts an AO21 in front of the D pin of each
of ``read_data[3:0]``, whose third input is the revision bit. The revision
cells are a TIEHIx1 and a TIELOx1 for each bit, named as the wrapper's cells
(``u_cfg_regs/u_revision/gen_bit[N].u_high`` and ``.u_low``), placed at the
bit's read data register; bit 0 is driven by its tie-high cell and bits 3:1
by their tie-low cells. Each new gate starts at the centre of its nets' pins.

Spare clusters stand on a 20 um grid over the core, points inside a memory or
within its halo plus 1 um left out, and on a second column between the grid's
columns at 10 um in y wherever the control logic (``u_cfg_regs``,
``u_cfg_port``, ``u_dispatch``, ``u_hazard``, ``u_flush``, ``u_egress``) holds
at least half of the cell area within 20 um around the point. That gives the
control logic, which stands between x = 100 and 140 um, twice the density of
the rest. Each cluster holds two INVx1, two NAND2x1, two NOR2x1, one AOI22x1,
one OAI22x1, one XOR2x1, one BUFx4 and one SDFHx1, named
``spare_cNN_KIND``, with every input and the flip-flop's clock on the
cluster's own TIELOx1 and every output open. The spare and revision cells and
the spare tie nets are kept from repair (dont-touch).

Every start cell is then held fixed through repair (the hold margin just
under zero repairs real misses only) and LOCKED through legalization, and
PLACED again after it, so only the new cells move. Wires are removed from
every net whose pins or pin places changed, global routing is finished
incrementally and the router runs on the routed database. A net whose pin has
no access point stops the router; the stage then removes that net's wires and
routes again, up to three times (neither grade needed it). Fill is placed
again. The stage reports the cells added, resized, moved and removed, the nets
whose wires it removed, every net whose wires changed (the router also
touches neighbours), each spare's place, and the utilization before and after.

============================================ =================== ===================
ECO stage (``eco_r1.rpt`` and sign-off)      ``g1125``           ``g1250``
============================================ =================== ===================
start cells (fill aside)                     40,444              40,755
cells added by the stage                     453                 453
cells added, as sign-off's ``frozen`` counts  449                 449
cells resized, moved, removed                0, 0, 0             0, 0, 0
logic cells of the change                    13                  13
revision cells                               8                   8
spare clusters, spare cells                  36, 432             36, 432
clusters on the control column               9                   9
nets whose wires the stage removed           83                  83
nets whose wires changed (sign-off's         122                 119
``nets_rerouted``)
router and antenna violations after          0, 0                0, 0
utilization of the core (cells over the      51.06% to 51.52%    51.59% to 52.05%
core that the memories leave free)
utilization of the lane band                 58.69% to 59.00%    59.29% to 59.61%
============================================ =================== ===================

Sign-off's ``frozen`` counts four cells fewer than the stage adds; the four
are the revision cells whose outputs drive nothing. The utilizations count
every standard cell but fill, clock tree and repair cells included, so they
stand above the floorplan's pre-tree 46% of the band. Each spare's name,
cell and place are in ``build/GRADE/eco_r1/eco_r1.rpt``, and the pictures
``runs/layout_r1.png`` and ``runs/layout_g1250_r1.png`` ring each cluster in
yellow.

Equivalence
-----------

Sign-off's ``equiv`` compares the final netlist, register by register, with
``files.synth``, the patched RTL synthesized by release 1.4's script. It
proves revision 1's netlist of both grades (6 of 6 items). Release 1.4's
final netlist against the same patched RTL (``make r1-base-equiv``, which sets
the configuration's ``layout`` to ``backend``) fails, as it must, on the
stall counter and the ``REVISION`` read path alone. Of 6,356 registers, 36
differ: the 32 value registers and three byte flags of
``u_cfg_regs.gen_counter[2]`` and ``u_cfg_regs.read_data[0]``. Bits 3:1 of
``REVISION`` are zero, as the unused address read in release 1.4, so
``read_data[3:1]`` do not differ.

Timing, power and drop
----------------------

The recording runs ``r1_record`` (whole sign-off) and ``r1_ir_sparse``
(sparse workload) of each grade, in the working build of commit bcc263e, set
against release 1.4's release runs:

=============================== ===================== =====================
Figure                          ``g1125``, 1.4 to r1  ``g1250``, 1.4 to r1
=============================== ===================== =====================
verdict                         SIGNOFF PASS          SIGNOFF PASS
setup, SS, ``func``             +62.3 to +63.4 ps     +29.4 to +29.6 ps
hold, FF                        +9.9 to +9.9 ps       +9.1 to +7.3 ps
setup, SS, ``shift``            +200.7 to +149.2 ps   +117.7 to +61.3 ps
power, full encode              44.08 to 44.09 mW     45.64 to 45.65 mW
power, sparse update            35.30 to 35.30 mW     35.97 to 35.97 mW
leakage, full encode            1.582 to 1.586 mW     1.703 to 1.707 mW
drop, full encode, VDD / VSS    0.91 / 1.08%, same    0.72 / 1.09%, same
drop, sparse, VDD / VSS         0.81 / 0.89%, same    0.61 / 0.92%, same
SLVT share                      3.56 to 3.52%         6.13 to 6.06%
=============================== ===================== =====================

The worst ``shift`` setup path runs from the register port's held address to
``u_cfg_regs/read_data[3:0]`` (``g1125``, ``read_data[3]``; ``g1250``,
``read_data[2]``), which now also passes the ``REVISION`` select and the
AO21 in front of the register. The functional mode takes that crossing as
qualified and does not time it. ``g1250``'s hold at FF fell by 1.8 ps on the
ingress input ``ing_tdata[241]``; the path is the same as in release 1.4, but
its input delay counts from the register nearest the mean clock arrival at
every corner, and in revision 1 that register's FF arrival is 2.3 ps earlier
(launch 97.5 ps against 99.8 ps), since the changed wires move the mean. The
worst paths of each mode and port are in ``runs/figures/r1/worst_paths_GRADE.txt``
(``make worst-paths`` on ``r1_record``).

``make r1-ir-estimate``, the grid stage's bound at a uniform activity of 0.2
with every memory clock edge charged, gives VDD 1.75% and VSS 3.08%
(``g1125``) and 1.76% and 3.14% (``g1250``), at an accumulator memory and the
clock buffer of the north-west accumulator, and exits 1 on its own 2% bar.
The same stage on release 1.4's final layouts gives the same figures to the
hundredth, so the spares change nothing there. The bound charges every
memory clock edge at full activity; sign-off's drop on the two workloads is
the judged figure.

Views
-----

The abstract equals release 1.4's byte for byte (``make r1-lef-compare``). The
models against release 1.4's (``make r1-views-compare``, tables in
``runs/figures/r1/``) move by at most 0.4 ps in every group but two. The
clock-to-output arcs of the ``cfg_clk`` scan chain grow by 1.4 ps (``g1125``)
and 32.5 ps (``g1250``) at SS, because the chain ends at
``u_cfg_port/address_held[4]``, which now also feeds the ``REVISION`` select.
In ``g1250`` the ``dsc_valid`` fall setup arcs rise by the amount that the
model writer lost (below). The insertion delay of the port registers moves by
at most 0.2 ps at SS and FF in both grades (``make clock-figures`` on
``r1_record``, ``runs/figures/r1/clock_figures_GRADE_CORNER.txt``).

The views check of revision 1 (``make r1-views-check``) fails on 30 arcs in
``g1125``, the arcs and figures of release 1.4 (up to 0.63 ps beyond), and on
12 in ``g1250``, the reset-to-output arcs of release 1.4 (up to 1.04 ps
beyond). Both are listed in ``signoff/pending``. Its bad inputs pass
(``make r1-views-check-cases``).

Descriptor valid setup arcs of the ``g1250`` models
---------------------------------------------------

Release 1.4's ``g1250`` models asked 11.89 ps (SS) and 5.61 ps (FF) too
little setup of ``dsc_valid`` falling, while the writer's own timer agreed
with the layout within 0.1 ps. The worst path of that edge runs through the
full adder ``u_dispatch/_0618_`` from A to CON and on through the cell's CON
to SN arc, and the model writer follows no cell arc that starts at an output
pin. The model took the next path to the same flip-flop, A to SN directly,
whose SN edge comes 11.92 ps sooner at SS::

  worst:   v _0618_/A 49.87   ^ _0618_/CON 86.85   v _0618_/SN 107.92   data arrival 230.74
  model:   v _0618_/A 49.87                        v _0618_/SN  96.00   data arrival 218.82

With the CON to SN arcs of every FAx1 disabled, the writer's timer gives the
model's figures at both check points (SS fall 116.37 and 122.00 against
116.34 and 121.98, FF fall 42.37 and 47.72 against 42.34 and 47.69), and no
other port figure changes. The shortfall is 11.92 to 11.93 ps (SS) and 5.63
to 5.64 ps (FF) over every table point, so the table's index points,
interpolation, derates and input transition play no part.

Three remedies were measured on release 1.4's ``g1250`` layout. The one
taken, ``tools/views_timer_r1.tcl``, measures just before the model is
written each input edge's setup shortfall without these arcs, and adds it to
the port's wire as a late delay, which the writer does take. It changes 6 of
13,368 arcs, and only the ``dsc_valid`` setup tables:

======  ===============  ===========  ======  ===============  =================  =========
Corner  Point            Arc          Layout  Model            Difference         Allowance
======  ===============  ===========  ======  ===============  =================  =========
SS      20 ps, 5 fF      setup fall   128.23  116.34 → 128.27  −11.89 → +0.04     1.42
SS      80 ps, 46.08 fF  setup fall   133.84  121.98 → 133.90  −11.86 → +0.06     1.42
FF      20 ps, 5 fF      setup fall    47.94   42.34 → 47.98    −5.60 → +0.04     1.13
FF      80 ps, 46.08 fF  setup fall    53.30   47.69 → 53.33    −5.61 → +0.03     1.13
FF      20 ps, 5 fF      setup rise    48.87   48.76 → 48.91    −0.11 → +0.04     1.13
FF      80 ps, 46.08 fF  setup rise    48.90   48.78 → 48.93    −0.12 → +0.03     1.13
======  ===============  ===========  ======  ===============  =================  =========

Folding the CON route into the adder's A to SN arc instead made
``dsc_valid`` rising 9.8 ps pessimistic at SS, and folding it into the wire
ahead of A made that edge 5.9 ps pessimistic at FF, both beyond the 5 ps
margin. On ``g1125`` the settings lift no edge. With the settings' wire
assignment replaced by one that does nothing, the views stage stops with an
error and writes no model. Hold and output figures are only compared, not
corrected; none falls short on either grade. On revision 1's own layout of
``g1250`` the four ``dsc_valid`` arcs pass the views check.

Tests and mutants
-----------------

``tests/r1/lrc_r1_tb.sv`` holds eight tests (``stalls_saturate``,
``stalls_byte_terms``, ``clear_saturated``, ``clear_with_stall``,
``reset_core``, ``reset_cfg``, ``beats_rows_wrap``, ``revision``). They
deposit counter values just below saturation, with their byte flags, into the
named counter registers, in the RTL through the hierarchy and at gate level
by forcing each flip-flop's D pin for one clock edge and reading it back.
All eight pass on the patched RTL of both grades, on the patched synthesized
netlists and on revision 1's final netlists (``make r1-tests``, ``make
r1-tests-netlist``), and all eight fail on release 1.4's RTL and final
netlist, on ``STALLS`` or ``REVISION`` (``make r1-tests-cases``). The gate
level runs are functional, with no delays. ``make r1-mutants`` plants 26
mutants on the saturation mask (byte 0 carry only, mask missing or inverted,
each term of the saturation left out, mask on the other counters) and on the
revision read (wrong address, bit, value, or no read); none survives.
Coverage of the patched RTL by the design's testbench is 99.3% of lines and
99.1% of branches. Sign-off's mutants of revision 1 leave 21, 90, 92 and 107
as in release 1.4, all in code that the patch does not touch.

Deck check windows
------------------

The deck check draws windows of about 10 um. The windows that hold a cell of
the ECO or a wire that changed (``eco_r1_shapes.txt`` of the stage) were
drawn by the recording run and further seeds (``--only drc --seed N``), all
clean, until three seeds in a row added none of them (``make
r1-drc-windows``):

======== =========== ======================== =========================== ===============
Grade    Windows     Runs                     Three in a row adding none  Not drawn
         with ECO
         content
======== =========== ======================== =========================== ===============
g1125    69          ``r1_record``, seeds 1   15 to 17 (19 and 21 too)    3
                     to 19 and 21
g1250    81          ``r1_record``, seeds 1   14 to 16 (17 and 18 too)    6
                     to 18
======== =========== ======================== =========================== ===============

The windows not drawn, column and row from the south-west corner:

- ``g1125``: (14,1) and (15,1), each holding a spare cluster (``spare_c28``
  and ``spare_c07``) south of the profile store, and (12,10), holding part of
  one changed net (``net2280``).
- ``g1250``: (14,1) and (15,1) with the same two clusters, (2,3), (14,2),
  (14,9) and (14,10), each holding part of one changed net.

Maps, ``T`` a window with ECO content that was drawn, ``o`` one that was not,
``#`` another window drawn, north at the top::

  g1125, 141 of 176 drawn      g1250, 142 of 176 drawn
  #..T.#..###To..#             #.#T.#..###T..o#
  ..#T.##.#.TTT#..             ..#T.##.#.TTT#o.
  #..#.#.##.TTTT##             #..#.#.##.#TTTT#
  #.#T.####.TTTT#.             #.#T.####.#TTT#.
  ###########TTT#.             TT#T#####TT#TT#.
  #T#T#T#T#T#TTTT.             TT#T#TTTTTTTTTT.
  ###T#######TTT..             TT#####TTTTTTT#.
  TTTTTT#T#TTTTT..             #ToTTT#TTTTTTT..
  TTTTTT####TTTT..             #TTT##TTTTTTTTo.
  TTTTTT#T#T#TTToo             #TTT#T#T#T#TTToo
  ##T##########T#.             ###T###########.
