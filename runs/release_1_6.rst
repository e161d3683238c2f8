Release 1.6
===========

Release 1.6 is commit 9691c3e. It adds revision 2 of both speed grades, made
in metal alone on revision 1's layouts, which are treated as taped out in
their turn (run record "Revision 2"): ``ERROR`` bit 6 records a stall lost at
saturation and ``REVISION`` reads 2. It also re-issues the timing models of
release 1.4, revision 1 and revision 2 with the output-stage correction of the
views stage (integration notes, "Output stages of the timing models"). ``make
signoff`` builds and signs off release 1.4's layout of the grade, then
revision 1, then revision 2, each step running whatever the one before gave.
The commit was cloned twice beside the working checkout, once for each grade,
each clone with an empty build folder (a link to an empty folder under
``/var/cache``), and each was built and judged by one ``make signoff`` with
``THREADS=7``, the two side by side:

==================== ===================== ============ ===========
Grade                Command               Wall time    Exit status
==================== ===================== ============ ===========
``g1125``            ``make signoff``      6,998 s  0
``g1250``            ``make signoff        7,016 s  0
                     GRADE=g1250``
==================== ===================== ============ ===========

The machine's memory in use, sampled every 30 s over both runs, peaked at
21.8 GB.

Verdicts
--------

As printed, with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r2: 31 passed; not applicable: antenna, levels, faults

``lock`` passed in all six. ``frozen`` passed 6 of 6 in both revisions of
both grades: revision 1 with the 36 spare flip-flops excepted, revision 2
with ``spare_c34_flop`` excepted.

Both exited 0: every step of the three configurations passed, the project's
own checks, their bad inputs and the views check included. The other steps of
each target, as printed (the same in both grades but where shown):

============================ ===================================================
Step                         As printed
============================ ===================================================
sparse workload, each of     ``SIGNOFF PARTIAL``, 7 passed; 35.30 / 35.30 /
the three                    35.30 mW (``g1125``), 35.97 / 35.97 / 35.97 mW
                             (``g1250``)
release 1.4, own checks      ``check_floorplan: 0 failures``, ``SCAN SHIFT PASS``,
                             ``RESET X PASS``, ``VT MIX PASS`` (SLVT 3.56% and
                             6.13%), abstract 0 differences
own checks' bad inputs       every case caught, ``0 of 7 planted faults
(``make own-cases``)         missed``, ``0 of 3 planted faults missed``; the
                             scan-shift case a chain one flop short, exit 1
views check, release 1.4,    ``views check: PASS`` in each, 0 arcs beyond; the
revision 1, revision 2       cases of each failed with their own messages
revision 1, own checks       ``SCAN SHIFT PASS`` (36 left out by the prefix),
                             exit 1 without it; 8 tests passed on the patched
                             RTL and on the netlist, none missed on release
                             1.4's designs; ``0 of 26 mutants survived``
revision 2, own checks       ``SCAN SHIFT PASS`` (35 left out by the prefix),
                             exit 1 without it; 9 tests passed on the
                             twice-patched RTL and on the netlist, none missed
                             on revision 1's designs; ``0 of 25 mutants
                             survived``; SLVT 3.52% and 6.06%; abstract equal
                             to release 1.4's, 0 differences
============================ ===================================================

Revision 1 against revision 2
-----------------------------

From the release runs of each grade (slack in ps, power and drop at SS), with
release 1.4's for reference:

=================================== ============ ============ ============ ============ ============ ============
Figure                              ``g1125``    ``g1125``    ``g1125``    ``g1250``    ``g1250``    ``g1250``
                                    1.4          r1           r2           1.4          r1           r2
=================================== ============ ============ ============ ============ ============ ============
power, full encode (at most 49.9    44.08        44.09        44.09        45.64        45.65        45.65
and 51.9 mW)
power, sparse update (at most 41.1  35.30        35.30        35.30        35.97        35.97        35.97
and 42.5 mW)
setup slack, SS (kept 25 and 18)    +62.3        +63.4        +59.4        +29.4        +29.6        +30.1
hold slack, FF                      +9.9         +9.9         +9.9         +9.1         +7.3         +7.3
setup slack, SS, ``shift``          +200.7       +149.2       +123.7       +117.7       +61.3        +45.8
drop, full encode, VDD / VSS (%)    0.91 / 1.08  0.91 / 1.08  0.91 / 1.08  0.72 / 1.09  0.72 / 1.09  0.72 / 1.09
drop, sparse update, VDD / VSS (%)  0.81 / 0.89  0.81 / 0.89  0.81 / 0.89  0.61 / 0.92  0.61 / 0.92  0.61 / 0.92
cells, synthesized                  32,059       32,028       32,057       32,579       32,552       32,592
SLVT share                          3.56%        3.52%        3.52%        6.13%        6.06%        6.06%
views check, arcs beyond            0            0            0            0            0            0
=================================== ============ ============ ============ ============ ============ ============

The synthesized counts of the revisions are their patched RTL's. The falls in
setup are explained in the run record "Revision 2": ``g1125``'s input delay
counts from another reference register once the flag's flip-flop joins the
tree, and the shift-mode paths into the read data gained the XOR2 or a load on
a shared decode net.

Frozen figures, as sign-off's ``frozen`` printed them against each revision's
start:

=============== ============= ============= ============= =============
Figure          ``g1125`` r1  ``g1125`` r2  ``g1250`` r1  ``g1250`` r2
=============== ============= ============= ============= =============
cells_added     449           2             449           2
cells_removed   0             2             0             2
cells_resized   0             0             0             0
cells_moved     0             0             0             0
nets_rerouted   122           27            119           27
=============== ============= ============= ============= =============

Revision 2's 2 and 2 are the revision cells whose bits moved, which the
check's netlist comparison counts as added and removed because a tie cell with
nothing connected is left out of it. Every kept item, ``base_layers`` among
them, reported 0 changes. The scratch run on revision 1's DEF with only the
two revision swaps, made before the stage was written, reported the same 2
and 2 with 0 changes on every kept item (run record "Revision 2").

Layouts
-------

The final DEFs equal the working build's: release 1.4 25fef9f6f8bfb332...
(``g1125``) and 0e806761fe612792... (``g1250``), revision 1
9d5d0b1c1c0b104c... and ced79a7085dcde0f..., revision 2 8f42387b80f4f41e...
and 9c28a33040994068.... Revision 2's GDS in the release runs is
0e1f323f5dfd9384... and ebb723a8a14c0aa6...; the GDS writer stamps each
library and structure record with the time of writing, so the GDS's SHA-256
changes from run to run.

Views
-----

Sizes in bytes and the first 16 digits of SHA-256 of the committed views,
old and re-issued; every built view equals the committed one in both clones
(``rebuilt`` of each configuration). Old is release 1.5's file for release
1.4 and revision 1, and for revision 2 the first one written (commit
1e5d288, before the output-stage correction). Only the two timing models of
each folder changed. The abstracts of all six are release 1.4's file
(134,869 bytes, c1eba2ebab148cf9...).

============ ======================== ========= ================ ========= ================
Folder       File                     Old bytes Old SHA-256      New bytes New SHA-256
============ ======================== ========= ================ ========= ================
``g1125``    ``lrc_updater_fast.lib`` 2,165,607 2ee48587f741c56a 2,165,606 8e35920402443306
``g1125``    ``lrc_updater_slow.lib`` 2,142,815 7cf3037ff87da007 2,142,792 202d32efd9f072e1
``g1250``    ``lrc_updater_fast.lib`` 2,152,265 6b9f28e1b861b99a 2,152,330 e13c6e83f6d7f59a
``g1250``    ``lrc_updater_slow.lib`` 2,112,420 4e12e521dc0650a9 2,112,520 21c453a695432da6
``g1125-r1`` ``lrc_updater_fast.lib`` 2,165,743 b5bd5c10b4b3cdba 2,165,743 6f6cd0032e312e1c
``g1125-r1`` ``lrc_updater_slow.lib`` 2,142,827 197b6238c634c22c 2,142,841 b3139cbfb3208050
``g1250-r1`` ``lrc_updater_fast.lib`` 2,151,643 b943734141067502 2,151,673 afe1bde20e4f3449
``g1250-r1`` ``lrc_updater_slow.lib`` 2,112,478 41f9df6342aa086b 2,112,502 ad074a4ed42d89a7
``g1125-r2`` ``lrc_updater_fast.lib`` 2,165,607 b336ae750a30ea69 2,165,632 9a9f8c734197c420
``g1125-r2`` ``lrc_updater_slow.lib`` 2,142,912 544e7f71c2d7279c 2,142,877 ddaf569e118d5698
``g1250-r2`` ``lrc_updater_fast.lib`` 2,151,713 60b48706c133e096 2,151,748 b1651c0e6d03493f
``g1250-r2`` ``lrc_updater_slow.lib`` 2,112,474 25399067eec99e10 2,112,538 d33c25c6aeec69fd
============ ======================== ========= ================ ========= ================

The other files of each folder (abstract, pin order, constraints of both
modes, scan chain list and order) are unchanged; revision 2's scan chain
files list chain 13 one flop longer, with the flag's flip-flop.

CI
--

``bash .ci/run`` from a fresh clone of 9691c3e with an empty ``HOME`` passed
in 1,316 s at ``THREADS=4``, while the two release runs were using the
machine, and in 1,036 s at ``THREADS=8`` on commit d1b27ae, which has the same
CI steps.
