Revision 2
==========

Revision 2 changes the block's function again on revision 1's layouts of both
grades, which are treated as taped out in their turn. ``ERROR`` bit 6
``stalls`` records a stall that the saturated ``STALLS`` could not count, and
``REVISION`` reads 2 (Specification, section Revisions). The change is made in
metal alone on each grade's routed revision 1 database
(``build/GRADE/eco_r1/final.odb``, rebuilt by make): it rewires spare and
revision cells that revision 1 placed, and no cell is added, removed, moved or
resized. ``rtl/``, ``tb/`` and ``eco/r1/`` are unchanged. The RTL change is
``eco/r2/revision2.patch``, which ``make r2-rtl`` applies after revision 1's
patch to a fresh copy in ``build/GRADE/r2/rtl``; ``make r2-synth``
synthesizes that copy with release 1.4's script for sign-off's ``equiv``.

Figures below come from the working build's runs ``r2_record`` (full sign-off
with ``--record``), ``r2_ir_sparse``, ``r2_base_equiv`` and the ECO stage of
each grade, at commit 379ab31's stage and configuration; the release runs of
release 1.6 repeat them (run record "Release 1.6").

RTL change
----------

``errors`` becomes seven bits. Bit 6 is set by ``stall_event &
stalls_saturated``, the event that revision 1's mask takes away, and is
cleared and reset by the same terms as bits 5 to 0, so a set wins over a write
of 1 in the same cycle and ``CONTROL`` bit 0 leaves it alone. The read
multiplexer returns seven bits at 0x02. ``lrc_revision`` drives bit 1 from its
tie-high cell and bits 3, 2 and 0 from their tie-low cells.

The ECO stage
-------------

``make r2-eco`` runs two steps in ``build/GRADE/eco_r2``. First
``scripts/eco_r2_find.py`` reads revision 1's final netlist and the SS
Liberty, evaluates every net whose logic cone reaches only a given set of
registers over all their states, and keeps the nets that carry a wanted
function or its complement (``found.tcl``). Then ``flow/eco_r2.tcl`` rewires
the layout. Nothing is found by one build's instance names but the spare and
revision cells, which the specification names.

====================== ============================================ ======================= =======================
Function               Registers it is evaluated over               ``g1125`` net           ``g1250`` net
====================== ============================================ ======================= =======================
clear strobe           request, acknowledge, initialized, state,    ``_0936_`` (inverse),   ``_0168_`` (inverse),
(write of 0x02)        held write, address and written flags        in bit 5's next state   in bit 5's next state
core reset             ``u_core_reset_sync/stage_two``              ``_2887_`` (inverse)    ``_2887_`` (inverse)
direct-read qualifier  as the clear strobe                          ``_0367_``              ``net992``
``ERROR`` address      the held address                             ``_0372_`` (inverse)    ``_0381_`` (inverse)
stall event            ``u_cfg_regs/stall_event``                   ``_0115_`` (QN)         ``_0115_`` (QN)
saturation             byte 3 of the stall counter and the three    revision 1's AND        revision 1's AND
                       byte flags                                   (``eco_r1_002_out``)    (``eco_r1_002_out``)
data bit 6             ``u_cfg_port/data_held[6]``                  ``_2444_`` (QN)         ``_2444_`` (QN)
====================== ============================================ ======================= =======================

The strobe and the reset are taken only from nets that feed ``errors[5]``'s
next state, and the qualifier and address decode only from nets of
``read_data[5]``'s path. No single net carries the qualifier with the address
(``error_select``, 0 nets), so a spare gate joins them. The full lists are in
``runs/figures/r2/found_GRADE.txt``.

The stage then, on the routed database, with both corners and the start
layout's extraction read:

- releases the do-not-touch marks that revision 1 left on its spare and
  revision cells and their tie nets, and sets them again at the end;
- ranks the spare clusters by distance from the ``ERROR`` flip-flops and takes
  the nearest scan flip-flop (``spare_c34_flop`` in both grades); its clock
  moves from the tie-low net to the leaf that clocks most ``ERROR`` bits,
  after checking that every driver up to ``core_clk`` is a buffer or an
  inverter (``clknet_leaf_61_core_clk`` in ``g1125``,
  ``clknet_leaf_55_core_clk`` in ``g1250``), and its scan enable to the scan
  enable net of ``errors[5]``;
- builds the next state from spare NAND2, NOR2 and inverters by the found
  nets' polarities, taking gates from the three nearest clusters, nearest to
  the flag's flip-flop first;
- builds the read term, the flag ANDed with the qualifier and the address
  decode, from the clusters nearest ``read_data[6]``, and joins it to the read
  multiplexer's output with the cluster's XOR2. Bit 6 of that output is zero
  whenever the term is true, so the XOR2 acts as an OR with one gate on the
  read data path; ``equiv`` proves the result;
- stitches the flag's flip-flop between the pair of neighbouring core clock
  flip-flops on ungated leaves, the first driving the second's scan input,
  that adds the least wire: ``errors[2]`` to ``errors[3]`` in ``g1125`` (1.6 um
  added) and ``u_dispatch/set_latch[1][0]`` to ``u_dispatch/latch_full[0]`` in
  ``g1250`` (0.1 um), and writes the chain order with the flop after its
  predecessor (``build/GRADE/eco_r2/scan_chains.txt``);
- moves revision bit 0 to ``gen_bit[0].u_low`` and bit 1 to
  ``gen_bit[1].u_high``;
- destroys the wires of every net whose pins changed and routes them again,
  destroying and rerouting the nets of any pin that the router finds no
  access to (not needed on either grade); the filler is never removed.

Spare cells
-----------

Both grades use the same 11 cells.

=========== ========================================= =================================
Cluster     Cells used                                Function
=========== ========================================= =================================
spare_c34   ``flop``, ``nor0``, ``nor1``, ``inv0``    the flag; clear and hold terms
spare_c24   ``nor0``, ``nor1``                        lost stall and the OR
spare_c33   ``nor0``, ``nor1``, ``nand0``, ``xor``,   core reset of the next state;
            ``inv0``                                  the read term
=========== ========================================= =================================

Left, by kind, in each grade: 35 ``SDFHx1``, 69 ``INVx1``, 71 ``NAND2x1``, 65
``NOR2x1``, 36 ``AOI22x1``, 36 ``OAI22x1``, 36 ``XOR2x1`` less the one used
(35), and 36 ``BUFx4``. The stage's report gives the 27 rerouted nets
(``runs/figures/r2/eco_r2_GRADE.rpt``): the 11 new output nets, the three tie
nets of the used clusters, the revision bits 0 and 1, the clock leaf and the scan
enable net, the output net of the flip-flop ahead of the flag on its chain,
``read_data[6]``'s former input and the seven found nets that gained a load.

Frozen and the revision cells
-----------------------------

Before the stage was written, ``frozen`` was run on a scratch copy of revision
1's DEF with only the two revision swaps (``build/GRADE/r2_scratch``). On both
grades every kept item, ``base_layers``, ``clock_tree``, ``pins``,
``pin_order`` and ``outline``, reported 0 changes, while the figures read
``cells_added`` 2 and ``cells_removed`` 2. With ``netlist`` kept as well the
check names them: ``gen_bit[0].u_low`` and ``gen_bit[1].u_high`` added,
``gen_bit[0].u_high`` and ``gen_bit[1].u_low`` removed, since the netlist
comparison leaves out a tie cell with nothing connected. The same four names in
``except``, with only the specified items kept, failed the check's ``listed``
item (names that match no change), so ``except`` names the flag's flip-flop
alone.

=============== ========================= =========================
Figure          ``g1125``                 ``g1250``
=============== ========================= =========================
cells_added     2 (the two revision cells 2 (the same)
                that take a bit)
cells_removed   2 (the two that leave it) 2 (the same)
cells_moved     0                         0
cells_resized   0                         0
nets_rerouted   27                        27
clock_tree      ``spare_c34_flop`` added  ``spare_c34_flop`` added
                as a sink, excepted       as a sink, excepted
=============== ========================= =========================

The stage's own count over the database, fill included, is 0 added, 0
removed, 0 moved and 0 resized on both grades.

Equivalence
-----------

Revision 2's final netlists are equivalent to the twice-patched RTL on both
grades; ``equiv`` pairs ``spare_c34_flop`` with ``errors[6]`` although the
names differ. Revision 1's final netlist against the same RTL
(``make r2-base-equiv``) fails on both grades on these points alone:

.. code-block:: text

   differs registers u_cfg_regs.read_data[0]
   differs registers u_cfg_regs.read_data[1]
   unmatched registers u_cfg_regs.read_data[6]
   only in the synthesised netlist: u_cfg_regs.errors[6]

Timing, power and drop
----------------------

Revision 1's recording runs (``r1_record``, ``r1_ir_sparse``) against revision
2's:

========================================== ================== ==================
Figure                                     ``g1125``          ``g1250``
========================================== ================== ==================
setup at SS, ``func``                      +63.4 -> +59.4 ps  +29.6 -> +30.1 ps
hold at FF                                 +9.9 -> +9.9 ps    +7.3 -> +7.3 ps
setup at SS, ``shift``                     +149.3 -> +123.7   +61.3 -> +45.8 ps
                                           ps
power, full encode, SS                     44.09 -> 44.09 mW  45.65 -> 45.65 mW
power, sparse workload, SS                 35.30 -> 35.30 mW  35.97 -> 35.97 mW
drop VDD / VSS, full encode                0.91 / 1.08%       0.72 / 1.09%
                                           (same)             (same)
drop VDD / VSS, sparse                     0.81 / 0.89%       0.61 / 0.92%
                                           (same)             (same)
========================================== ================== ==================

``g1125``'s worst setup path is the same ``dsc_valid`` input path with the
same cell delays. Its input delay counts from the register nearest the mean
clock arrival, and with one more sink that register is another one, 4.0 ps
later. The shift-mode setup paths are the held address into the read data:
in ``g1125`` now through the XOR2 into ``read_data[6]``, and in ``g1250``
into ``read_data[3]``, whose decode shares the address net that gained a
load.

Clock figures
-------------

From ``make r2-clock-figures`` (``runs/figures/r2/``), rising-edge arrival in
ps, the port drive included. Every other line of the clock figures is equal to
revision 1's.

======================================= ============== ============== ============== ==============
Sinks                                   ``g1125`` SS   ``g1125`` FF   ``g1250`` SS   ``g1250`` FF
======================================= ============== ============== ============== ==============
core clock flip-flops, skew             16.3 -> 16.3   15.8 -> 15.8   36.6 -> 36.6   37.1 -> 37.1
ingress inputs, least / greatest        164.5 / 174.7  106.7 / 112.6  163.0 / 171.6  102.2 / 112.0
                                        (same)         (same)         (same)         (same)
egress inputs, greatest, skew           175.3, 7.8 ->  112.5, 5.9 ->  171.4, 5.1     109.3, 5.1 ->
                                        175.1, 7.6     112.5, 6.0     (same)         109.3, 5.2
egress outputs, greatest, skew          173.8, 6.3     112.2, 5.6     169.6, 2.9 ->  108.9, 4.7
                                        (same)         (same)         169.5, 2.9     (same)
descriptor inputs, skew                 10.4 (same)    6.2 (same)     7.0 (same)     6.7 (same)
core reset inputs, skew                 10.2 (same)    5.5 -> 5.6     4.1 (same)     3.5 (same)
the flag's leaf, sinks                  13 -> 14       13 -> 14       25 -> 26       25 -> 26
the flag's leaf, least / greatest       171.9 / 172.6  112.1 / 112.9  168.3 / 169.3  108.4 / 109.5
                                        -> 172.3 /     -> 112.3 /     -> 168.6 /     -> 108.5 /
                                        172.9          113.1          169.6          109.6
the flag's leaf, skew                   0.7 -> 0.6     0.8 -> 0.7     1.0 -> 1.0     1.1 -> 1.1
======================================= ============== ============== ============== ==============

Tests and mutants
-----------------

``tests/r2`` holds nine tests (``make r2-tests``, ``make r2-tests-netlist``):
the flag set only past saturation, kept through ``CONTROL`` bit 0, cleared by
a write of 0x40, kept when the deposited stall event meets the write's start
cycle, cleared by a core reset and kept through a register-port reset, read
data bit 6 on writes of ``ERROR`` and across a core reset, bits 5 to 0, and
``REVISION`` and ``ID``. All pass on the twice-patched RTL and on both grades'
revision 2 netlists, and all fail on revision 1's RTL and netlist
(``make r2-tests-cases``). The 25 own mutants (``make r2-mutants``) on the set
term, the clear, the priority, the reset, the read qualifier and the revision
bits are all caught on both grades.

Scan
----

``make r2-scan-shift`` shifts every chain of revision 2's netlist with the
flag's flip-flop on its chain and leaves out the 35 unused spare flip-flops by
their prefix (``35 scan flops on no chain left out by prefix spare_``,
``SCAN SHIFT PASS``). Without the prefix it fails on the spare flip-flops
alone (``make r2-scan-shift-unfiltered``).
