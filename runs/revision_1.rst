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
