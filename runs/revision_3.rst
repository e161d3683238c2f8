Revision 3
==========

Revision 3 mends two faults that release 1.4 and revisions 1 and 2 of both
grades, and the compact derivative, share. Both need an RTL change, so the
block is laid out anew from ``rtl/`` for each grade and for the derivative,
with the floorplan, grid, pins and flow of release 1.4 and a spare stage
before the clock tree. The ECO scripts of revisions 1 and 2 stay in the tree
and run at commit 4d6826d.

Flush clear and later write-back
--------------------------------

A flush counted a window half as cleared when it issued the read of the
half's last row (``half_done`` in ``lrc_flush.v``), while the zero write of
that half's last dirty word (state ``FETCH_ZERO``) could still be waiting for
the dirty-state port, which serves update write-backs first. A beat that the
cleared count let in then had its write-back read the old word and write its
own marks, and the late zero write erased them. The summary bit, cleared at
the flush's read, stayed set, so the next flush read a zero word, passed the
"at most one row" flag and sent the block's row 0 with no lanes and groups.

The testbench's ``flush`` run now holds this sequence (update of one beat at
offset 128, a flush, an update of offsets 127 to 131 held back 6 to 28
cycles, a flush; and 2,000 short updates crowding two blocks among flushes).
On revision 2's RTL it fails with one error::

    egress window 0 offset 128: got user 00000080 ... expected user fbed1080

The mend holds the read of the last row of a half while the fetcher is in
``FETCH_ZERO`` without a grant, so the half is released in the cycle of the
grant at the earliest, and the zero write lands one cycle later, before the
write-back of any beat let in can read the word. Earlier words of a half need
nothing more, since the fetcher reads the next word only after the previous
zero write is granted and no beat enters the half before it is cleared. The
summary bit now clears with the zero write. With no write-back waiting, the
grant comes in the cycle in which the last row would issue anyway, so the
egress gaps are unchanged.

The pipeline model had released the half later than the RTL did, at the zero
write itself, and cleared the summary at the read. It now releases the half
at the last row's read once the zero write has the port, and keeps the old
order as the variant ``RELEASE_AFTER_ZERO`` false, which fails with "flush
missed a dirty row" after 18 cycles (``make model-cases``).

RESET_SEEN and short core resets
--------------------------------

``RESET_SEEN`` took the output of the core reset synchronizer through a
two-flop synchronizer on ``cfg_clk``. That level is low for the reset's
length plus two cycles, 2.5 to 4.4 ns for resets of one to three core cycles,
and a 4 ns register clock with no edge inside it missed the reset. The
testbench's ``reset_core`` run now applies 16 resets each of one, two and
three cycles at random phases, and fails on revision 2's RTL with 12 errors.

The record is now set from the inverse of the core's initialized flag, which
is low from any core reset until initialization has ended, at least 128
cycles, so every reset spans many register clock edges. The crossing entry
of every configuration names ``u_init/initialized`` and its reason.

Layouts
-------

Each layout runs the full flow from synthesis (``make layout``, ``make
compact-layout``) with release 1.4's settings, the derivative with its own.
Three things were settled on the way, each found in the first layouts.

- Spare pitch. A pitch of 16 um, the derivative's, gave 65 clusters on
  ``g1125`` and 64 on ``g1250``. The full-size layouts take revision 1's
  pitch of 20 um, which gives its 36 clusters (432 cells) on both grades.
- Revision cells. The first netlists held 4 of the 8 revision cells:
  synthesis removed the tie cell of each pair that drives nothing, so a later
  change in metal alone could not set another revision. ``(* keep *)`` on the
  instances keeps all 8, and the spare stage moves the idle cell of each pair
  onto the site next to its driving cell and legalizes it with the spares,
  with every other cell locked. The stage stops if a pair is incomplete.
- One router marker. ``g1125``'s detailed route ended with one cut-spacing
  marker on V5 (net ``net6677`` at 37.97, 81.70 um) after 64 iterations. The
  route stage now removes the wires of the nets named by markers and routes
  them again on their global routes, up to twice; one pass left 0 markers.

Flow figures of the final layouts (setup and hold WNS in ps at SS and FF, from
the stage logs):

========= ============= ============ ============ ============ =============
Layout    placement     clock tree   routing      ECO stage    spares
========= ============= ============ ============ ============ =============
``g1125`` +29.6 / +6.3  +44.4 / +8.1 +49.9 / +5.1 +61.6 / +8.2 36, 432 cells
``g1250`` +15.8 / +18.1 +6.1 / +8.0  +21.1 / +8.2 +24.9 / +8.3 36, 432 cells
compact   +23.7 / +3.7  +38.8 / +8.0 +27.8 / +6.5 +42.6 / +9.9 37, 444 cells
========= ============= ============ ============ ============ =============

Each abstract equals release 1.4's byte for byte, and every other view is
re-issued in ``views/``.

Sign-off
--------

The runs ``record`` (whole sign-off with ``--record``, which renews the rows
of ``runs/signoff.csv``) and ``ir_sparse`` (sparse workload) of each layout:

====================== ============== ============== ==============
Figure                 ``g1125``      ``g1250``      compact
====================== ============== ============== ==============
verdict                SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
setup, SS              +65.5 ps       +26.3 ps       +51.8 ps
hold, FF               +8.2 ps        +8.3 ps        +9.2 ps
``shift`` setup, SS    +169.9 ps      +166.9 ps      +214.0 ps
power, full encode     44.63 mW       45.86 mW       44.20 mW
power, sparse          35.65 mW       36.08 mW       35.34 mW
drop, full, VDD / VSS  0.93% / 1.08%  0.74% / 1.09%  0.94% / 1.21%
drop, sparse           0.81% / 0.88%  0.64% / 0.84%  0.80% / 1.02%
cell area              5,928 um2      5,949 um2      5,877 um2
placed cells           38,957         38,513         38,596
wire length            276,000 um     274,204 um     263,368 um
port skew, SS          5.1 ps         7.5 ps         14.5 ps
sign-off mutants       29 of 30       29 of 30       29 of 30
====================== ============== ============== ==============

Against revision 2 (release 1.8), ``g1125``'s setup slack moves from +59.4 to
+65.5 ps and ``g1250``'s from +30.1 to +26.3 ps, above the 18 ps that the
faster grade keeps. Full-encode power rises by 0.5 mW on ``g1125`` (44.09 to
44.63 mW) and 0.2 mW on ``g1250``, with the spare clusters placed before the
tree and 8.2% and 9.4% of the cells on SLVT against 3.5% and 6.1%.

The sign-off mutants that survive are those of release 1.8: 21 and 92, which
the power check catches, and control mutant 108 (107 there), whose
``store_word`` is taken at the start of an access.

``make ir-estimate``, the grid stage's bound at a uniform activity on the
placed design, exits 1 on all three layouts, as on release 1.4's: VDD 1.73%
and VSS 2.96% on ``g1125``, 1.74% and 2.99% on ``g1250``, 1.91% and 3.00% on
the derivative. Sign-off's drops on both workloads hold 2%.

The deck check of each run draws 36 windows. Seed runs after the release
drew 134 and 137 of the 176 windows of the full-size layouts and 113 of the
derivative's 150, all clean (run record "Release 1.9").
