Releases
========

Every release of ``lrc_updater`` is one commit of this repository. It is
built and signed off by ``make signoff`` of each grade from a fresh clone
with an empty build folder. This page gives what each release changed and
the figures it was released with. The run record of each release holds its
runs, verdicts, layout hashes and view checksums.

Building an earlier release
---------------------------

The head builds revision 3 alone. An earlier release is built from its
commit with an empty build folder, then ``make signoff`` and ``make signoff
GRADE=g1250``. ``git checkout 7c20686`` gives release 1.9, revision 3 of
each grade and the compact derivative, as the head; its model variants run
on two threads, so ``make signoff`` of ``g1125`` there can exit 2 on the
release-before-zero variant (Release 1.10). ``git checkout 4d6826d``
for release 1.8, ``b343289`` for release 1.7 or ``9691c3e`` for release 1.6
sign off release 1.4 and revisions 1 and 2 of each grade (and from 1.7 on
the compact derivative after ``g1125``'s). ``git checkout 1610b84`` for
release 1.5, then the same two commands (its own models, whose views check
exits 2 on the arcs that its ``signoff/pending`` lists). Releases 1.4 and
1.3 build the same way from 7635d0c and 5c5864d.

RTL freeze
----------

The RTL was frozen at commit 2f1a963. The outline was fixed at freeze (run
record "Outline at RTL freeze") and is a goal of the sign-off (die area at
most 15,833 um2). The core is 155.47 x 98.28 um and the die 157.63 x 100.44
um.

The changes after freeze, each with its reason, are:

- the register port's hold-off after a register-port reset (review row L1,
  commit a6dd73a),
- behind the grade parameter, ``g1250``'s descriptor ready flag for both
  outcomes (run record "Speed grade trial: release 1.2's layout at 800 ps"),
- in release 1.4, the skipped reads and the register clock gates, whose
  reasons come from the breakdown of release 1.3 and whose rules are review
  rows P1 to P4.

Release 1.0
-----------

Commit 55ed395 is the first release. It contains the signed-off layout, the
hand-off views and the integration notes (run record "Release 1.0").

Release 1.1
-----------

Commit e937455 judges power and static drop at SS. The timing models are
held to the layout by a check of the project's own, and they are written with
the writer's timer taking gate inputs one at a time. The integration notes
gained which views serve which use. The views check is described in the run
record "Timing models and abstract against the final layout", and the
release in the run record "Release 1.1".

Release 1.2
-----------

Commit 3f1883a writes the hand-off SPEF and timing models from an
extraction equal to sign-off's (run record "Hand-off extraction"). The views
check allows model error by direction. The layout is the same as release
1.1's (run record "Release 1.2").

Release 1.3
-----------

Commit 5c5864d adds the speed grade ``g1250`` at 1.25 GHz on the same die and
pins, beside ``g1125``, whose layout is release 1.2's byte for byte (run
record "Release 1.3"). Both grades come from one source: ``g1125`` has a core
clock of 888.8 ps and ``g1250`` of 800 ps. ``make ... GRADE=g1250`` builds
the faster one in ``build/g1250/``, and sign-off takes it as
``-D grade=g1250``. Release 1.3 is built from its commit in the same way as
release 1.5 (see below).

Release 1.4
-----------

Commit 7635d0c recovers power on both grades with skipped accumulator reads
and clock gates on the wide register banks. The full-encode workload takes
44.1 mW (``g1125``) and 45.6 mW (``g1250``) against 54.3 and 56.4 mW before.
The die, pins and abstract are unchanged (run record "Release 1.4"). Release
1.4 is built from its commit in the same way as release 1.5.

The recovery, its breakdown by group and unit before and after, and its
causes are in the run record "Power recovery for release 1.4". The project's own
mutants on the skip flag and the gate enables are in the run record "Power
check mutants". Each grade's worst paths and clock figures are in
``runs/figures/GRADE/``, and the power, drop and model changes seen by the
DPU are in the integration notes.

``make picture`` draws the final routed layout of release 1.4 with the
memories outlined (``runs/layout.png`` for ``g1125``,
``runs/layout_g1250.png`` for ``g1250``). The eight accumulators are placed
in four pairs along the north edge, the dirty-state memory east of them and
the profile store against the east edge. The lane band and the engines lie
along the south edge.

Release 1.5
-----------

Commit 1610b84 adds revision 1 of both grades, made by a functional ECO on
release 1.4's layouts, which are treated as taped out (run records "Release
1.5" and "Revision 1"). ``STALLS`` saturates, a ``REVISION`` register is
added and 432 spare cells are placed. No start cell moved. Release 1.4 is
still built and signed off first.

Release 1.5 stays buildable from its commit: ``git checkout 1610b84``, then
``make signoff`` and ``make signoff GRADE=g1250`` with an empty build folder.
It carries its own models, whose views check exits 2 on the arcs that its
``signoff/pending`` lists.

``make r1-picture`` draws revision 1 with the spare clusters ringed in
yellow (``runs/layout_r1.png`` for ``g1125``, ``runs/layout_g1250_r1.png``
for ``g1250``).

Release 1.6
-----------

Commit 9691c3e adds revision 2 of both grades and re-issues the timing models
of every configuration (run records "Release 1.6" and "Revision 2").

Revision 2
~~~~~~~~~~

Revision 2 is made in metal alone on revision 1's layouts, which are treated
as taped out in their turn, as release 1.4's were for revision 1. ``ERROR``
bit 6 ``stalls`` records a stall that the saturated ``STALLS`` could not
count. The bit is W1C, a set wins over a clear, and it is kept through
``CONTROL`` and a register-port reset. ``REVISION`` reads 2.

The change rewires 11 spare cells of three clusters and the revision cells of
bits 0 and 1, and routes 27 nets again. No cell is added, removed, moved or
resized, and the filler stays (the stage's own count). Sign-off's ``frozen``
passes with ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and
``outline`` kept and the flag's flip-flop ``spare_c34_flop`` excepted as a
new clock sink.

``rtl/``, ``tb/`` and ``eco/r1/`` are unchanged. The change is
``eco/r2/revision2.patch``, the stage is ``scripts/eco_r2_find.py`` and
``flow/eco_r2.tcl``, and sign-off of revision 2 is ``signoff/eco_r2.toml``
(configurations ``lrc_updater-g1125-r2`` and ``lrc_updater-g1250-r2``). The
ECO, the scratch ``frozen`` run, the equivalence failure of revision 1's
layout and the figures against revision 1 are in the run record "Revision 2".

``make r2-picture`` draws revision 2 with the three clusters whose spares it
uses ringed in yellow (``runs/layout_r2.png`` for ``g1125``,
``runs/layout_g1250_r2.png`` for ``g1250``).

Timing models
~~~~~~~~~~~~~

The release re-issues the timing models of release 1.4, revision 1 and
revision 2. The views stage now times each port's output stage in both timers
and corrects the late output tables by load index. Every configuration takes
the ``dsc_valid`` input-arc remedy that revision 1 alone had before. The
project's views check therefore passes on all six configurations, and
``make signoff`` can exit 0 (integration notes, "Output stages of the timing
models").

Sign-off
~~~~~~~~

One ``make signoff`` a grade from a fresh clone with an empty build folder
signed off release 1.4's layout, then revision 1, then revision 2, with
``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r2: 31 passed; not applicable: antenna, levels, faults

Both targets exited 0 (6,998 s and 7,016 s side by side at ``THREADS=7``).
The project's own checks, their bad inputs and the views check passed on
every configuration, so the block is signed off on both grades. The runs,
the figures of revision 1 against revision 2, the frozen figures and the
views' sizes and SHA-256 sums, old and re-issued, are in the run record
"Release 1.6".

Revision 1 in the same runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's targets table gives revision 2 from the release runs
``r2_release`` and ``r2_ir_sparse`` of release 1.6, which equal the working
build's recording runs. Revision 1's release runs of the same release gave:

.. list-table::
   :header-rows: 1

   * - Target
     - ``g1125`` revision 1
     - ``g1250`` revision 1
   * - sign-off
     - pass, 31 passed
     - pass, 31 passed
   * - power, full-encode workload, SS (goal ``power_mw``)
     - 44.09 mW
     - 45.65 mW
   * - power, sparse workload, SS (goal of the sparse run)
     - 35.30 mW
     - 35.97 mW
   * - setup slack, core clock, SS
     - +63.4 ps
     - +29.6 ps
   * - hold slack at FF
     - +9.9 ps
     - +7.3 ps
   * - setup slack in ``shift``
     - +149 ps
     - +61 ps
   * - SLVT share
     - 3.52%
     - 6.06%
   * - static IR drop, full encode, SS
     - VDD 0.91%, VSS 1.08%, as revision 2
     - VDD 0.72%, VSS 1.09%, as revision 2
   * - static IR drop, sparse update, SS
     - VDD 0.81%, VSS 0.89%, as revision 2
     - VDD 0.61%, VSS 0.92%, as revision 2
   * - timing models against the layout
     - re-issued, no arc beyond
     - re-issued, no arc beyond
   * - skew of the flag's clock leaf at SS
     - 0.7 ps
     - 1.0 ps

Release 1.4's re-issued models have no arc beyond the allowance either.

Notes on revision 2's figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``g1125``'s setup slack fell by 4.0 ps on the same ``dsc_valid`` input path
with the same cell delays. Its input delay counts from the register nearest
the mean clock arrival, which with the new sink is another register, 4.0 ps
later. Shift-mode setup fell on the held address into the read data, through
the XOR2 into ``read_data[6]`` (``g1125``) and into ``read_data[3]``, whose
decode shares the address net that gained a load (``g1250``).

The frozen figures ``cells_added`` 2 and ``cells_removed`` 2 come from the
check's netlist comparison, which leaves out a tie cell with nothing
connected. The two revision cells that now drive bits 0 and 1 count as added
and their partners as removed, while every kept item reports 0 changes. A
scratch run on revision 1's DEF with only those swaps gave the same 2 and 2.
Naming the four cells in ``except`` fails the check's ``listed`` item, since
no kept item reports them, so they stand as figures (run record
"Revision 2").

The equivalence of revision 1's netlist against the twice-patched RTL fails
on ``errors[6]``, ``read_data[6]`` and ``read_data[1:0]`` alone, in both
grades. The coverage of 99.4% of lines and branches is that of the design's
bench. Revision 2 uses 11 spare cells in each grade, and 35 flip-flops, 69
INV, 71 NAND2, 65 NOR2, 36 AOI22, 36 OAI22, 35 XOR2 and 36 BUFx4 are left.

Open at release 1.6
~~~~~~~~~~~~~~~~~~~

- The DPU top-level owner has not yet accepted the abstract.
- The frozen figures of revision 2 read 2 cells added and 2 removed for the
  revision cells whose bits moved, which the check's netlist comparison
  counts although no cell is placed, moved or resized. ``except`` cannot
  name them (see above). The target of 0 outside ``except`` therefore stands
  on the stage's own count and the kept items, not on these two figures.
- The views stage's correction of the late output tables rests on a
  measurement of each port's output stage in both timers at the tables' load
  indices. The early tables and the output transition tables are the
  writer's own and were not corrected. Where a table has no index at 46.08
  fF, the interpolation makes an arc up to 1.72 ps pessimistic there
  (``g1250`` ``cfg_ack``, FF). The views stage takes about 130 s a
  functional corner.
- Sign-off's mutants 21 and 92 survive its benches, since each changes only
  a gate enable or the skip flag and no port behaviour. The power check
  (``make power-check``) catches both on both grades. Control mutant 107
  survives as release 1.3's 103 did. ``store_word`` in
  ``rtl/lrc_cfg_regs.v`` is taken at the start of an access, and the held
  address cannot change while the register port holds a new request off, so
  no port sequence tells the mutant apart. Control mutant 90 (the all-ones
  flag of a gated counter byte set by a clear) survives the design's own
  testbench, which is what sign-off counts at a release, and the
  power-recovery bench's run ``counter_carry`` catches it. Revision 1's and
  revision 2's sign-off draw the same survivors, in code that the patches do
  not touch. Revision 2's own mutants are judged by its own tests alone, and
  the locked testbench is not run on them.
- Figures that involve the memories rest on their typical-only timing and
  power views and are estimates. The memories' Liberty charges energy on
  every clock edge, which sign-off counts on top of the specification's
  macro powers.
- Flat timing across a hierarchy has nothing to judge, since the block has
  one level.
- The deck check draws windows of 10 um. The release run of release 1.4 and
  29 further seeds drew 145 (``g1125``) and 147 (``g1250``) of the 176
  windows and found no violation. The other 31 and 29 windows were not
  checked by the deck (maps in the release 1.4 record; by region in the run
  record "Deck-check windows after release 1.7"). Of the windows that
  hold revision 1's new cells and changed wires, 66 of 69 (``g1125``) and 75
  of 81 (``g1250``) were drawn, all clean. Not drawn were (14,1) and (15,1)
  in both grades, (12,10) in ``g1125`` and (2,3), (14,2), (14,9) and (14,10)
  in ``g1250`` (revision 1 record). Of the windows that hold revision 2's
  changed wires, the recording run and seeds 1 to 12 drew all 15
  (``g1125``) and all 18 (``g1250``), all clean. The last, (13,6), came with
  seed 10 in both grades (``runs/figures/r2/drc_windows_GRADE.txt``).
- ``make r1-ir-estimate``, the grid stage's bound at a uniform activity of
  0.2 with every memory clock edge charged, exits 1 on revision 1's layouts:
  VSS 3.08% (``g1125``) and 3.14% (``g1250``), VDD 1.75% and 1.76%, the same
  as on release 1.4's layouts. It is a bound, while sign-off's drop on the
  workloads is the judged figure. Revision 2 changes no cell or supply.
- Revision 2 uses one spare flip-flop. 35 remain, with the clock pin tied
  low. A later change that uses one must compare the port registers'
  insertion delay again, as ``make r2-clock-figures`` does for this one.
- ``g1125``'s static VDD drop did not fall with its power (0.91% against
  0.90% in release 1.3). Its worst point is a core clock leaf buffer.

Release 1.7
-----------

Commit b343289 adds the compact derivative of ``g1125``
(``lrc_updater-g1125-compact``): revision 2's function laid out anew from
the twice-patched RTL in a die of 147.042 x 91.80 um (13,498.5 um2, 85% of
the released die), with the pins in release 1.4's order on the same edges and
layers, the same ten memories, a lane band that starts at 57.5% by design, the
die 4 um lower on the DPU's bump array, and 39 spare clusters placed by a
spare stage before the clock tree. ``make signoff`` of ``g1125`` builds and
signs it off after revision 2. The release 1.4, revision 1 and revision 2
layouts of both grades are unchanged, byte for byte. The floorplan document
derives the derivative's numbers, the integration notes give what differs for
the DPU, and the run records "Compact derivative: floorplans" and "Release
1.7" give the runs and figures.

Open at release 1.7
~~~~~~~~~~~~~~~~~~~

Every item open at release 1.6 stands. The derivative adds:

- The DPU has not accepted the derivative's outline, pin positions or its
  placement rule on the bump array.
- The deck check drew 137 of the derivative's 150 windows in its first run and
  seeds 1 to 37, all clean; the other 13, all over the accumulators and the
  profile store, were not checked by the deck (run record "Deck-check windows
  after release 1.7", which lists the undrawn windows of all three base
  layouts by region).
- Its register clock skew is 9.5 ps at SS (release 1.4: 1.4 ps) and its core
  clock flop skew 25.7 ps (16.3 ps). Every port budget is met and the views
  check passes, but the DPU sees a wider spread of register port arrivals.
- ``make ir-estimate VARIANT=compact``, the grid stage's bound, exits 1 on the
  derivative's placed design (VDD 1.90%, VSS 3.00%), as it does on release
  1.4's (1.73%, 2.96%). Sign-off's drops on both workloads hold 2%.

Release 1.8
-----------

Commit 4d6826d changes no design file, and every final DEF equals release
1.7's. It adds the runs-table rows of the compact derivative and of release
1.7, the derivative's deck windows over seeds 1 to 37 (137 of 150 drawn), the
windows that no run drew on the three base layouts by region (run record
"Deck-check windows after release 1.7"), the checks ``make undrawn-windows``
and ``make readme-tables`` with their bad inputs, and a README whose tables
all render (run record "Release 1.8").

Every item open at release 1.7 stands, with the derivative's deck count now
137 of 150 windows.

Release 1.9
-----------

Commit 7c20686 is revision 3 of both grades and of the compact derivative.
Its RTL mends two faults that every earlier release keeps: a flush released a
window half before the zero write of the half's last dirty word, so a later
update's write-back could be erased with its dirty marks and labels, and
``RESET_SEEN`` missed core resets of one to three cycles. ``rtl/`` holds
revisions 1 and 2 folded in with these mends, ``REVISION`` reads 3, and each
layout is made anew from it with release 1.4's floorplan, pins and abstract
and a spare stage before the clock tree (36 clusters in each grade, 37 in the
derivative). The ECO builds of revisions 1 and 2 leave the Makefile and CI
and run from commit 4d6826d. The interface document and the specification
also state the egress gaps, the ingress rate conditions, a third queued flush,
the ``STATUS`` bits and the rules that a reader had to guess. Run records
"Revision 3" and "Release 1.9".

Open at release 1.9
~~~~~~~~~~~~~~~~~~~

- The DPU has not accepted the abstracts, nor the derivative's outline, pin
  positions or feed-point alignment.
- The deck check drew 134 and 137 of the 176 windows of ``g1125`` and
  ``g1250`` and 113 of the derivative's 150 (run record "Release 1.9"), all
  clean; the rest are not drawn.
- The egress gap bounds of the interface document (four idle cycles inside a
  flush, eleven between flushes) were measured by random and directed
  simulation of the RTL, not proved.
- ``make ir-estimate``, a bound, exits 1 on all three layouts (VSS 2.96%,
  2.99%, 3.00%); sign-off's drops hold 2%.
- Sign-off's mutants 21 and 92 survive its benches and are caught by the power
  check, and control mutant 108 (107 at release 1.8) survives, since no port
  sequence tells it apart (Open at release 1.6).
- The views stage's early and output-transition tables stay uncorrected, and
  figures that involve the memories are estimates (Open at release 1.6).
- Revisions 1 and 2 keep both faults, and ``tb/pending`` lists the testbench's
  ``flush`` and ``reset_core`` runs as open for their configurations.

Release 1.10
------------

Commit 844c6ac changes no design file, and every final DEF equals release
1.9's. The specification's table of the compact derivative gives its spare
clusters as 37, as its layout has them, and the variants of the pipeline
model run on one thread, whose search order is fixed: on two threads the
release-before-zero variant stopped once on another invariant than the one
named for it, which made ``make signoff`` of ``g1125`` exit 2 at commit
3fedb37 although sign-off passed (run record "Release 1.10").

Every item open at release 1.9 stands. Control mutant 90 also survives the
design's own testbench at a release, as at release 1.6 (Open at release
1.6).
