Release 1.9
===========

Release 1.9 (commit 7c20686) is revision 3 of both grades and of the compact
derivative. Its RTL mends a flush's late dirty-word clear, which could erase
a later update's write-back, and a ``RESET_SEEN`` that missed core resets of
one to three cycles, and each layout is made anew from that RTL (run record
"Revision 3"). The interface document and the specification also state the
egress gaps, the ingress rate conditions, a third queued flush, the
``STATUS`` bits and the other rules that a reader had to guess.

Runs
----

Each grade was built from a fresh clone of 7c20686 beside the working
checkout, with an empty build folder, by one ``make signoff GRADE=...``,
``g1125`` at ``THREADS=7`` and ``g1250`` at ``THREADS=6``, side by side.
``make signoff`` of ``g1125`` ran its layout and then the derivative's. The
first 30 minutes shared the machine with the CI run below, and later parts
with deck-check seed runs on the working build.

========= =========== =========
Grade     Exit status Wall time
========= =========== =========
``g1125`` 0           5,454 s
``g1250`` 0           3,640 s
========= =========== =========

The verdicts, as printed with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-compact: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults

Every run passed ``lock`` and ``record`` against the runs ``record`` of the
working build. The own checks and bad inputs passed in all three
configurations: the floorplan check, scan shift with and without the spare
prefix, four-state reset, Vt mix, the abstract against release 1.4's, the
README's tables, the register tests on the RTL and both netlists and their 51
own mutants, the Murphi models and their three variants, the power check, the
views check and their bad inputs.

Layouts and figures
-------------------

The final DEFs of the release clones equal those of the working build's
runs ``record`` (SHA-256, first 16 digits): ``g1125`` 91fcbfa3a88e43c0,
``g1250`` 74bfe7d128882f44, derivative e3d096d60292b3b0. The figures of the
release runs equal the README's:

======================== ============== ============== ==============
Figure                   ``g1125``      ``g1250``      derivative
======================== ============== ============== ==============
setup, SS                +65.5 ps       +26.3 ps       +51.8 ps
hold, FF                 +8.2 ps        +8.3 ps        +9.2 ps
shift setup, SS          +169.9 ps      +166.9 ps      +214.0 ps
power, full encode       44.63 mW       45.86 mW       44.20 mW
power, sparse            35.65 mW       36.08 mW       35.34 mW
drop, full, VDD / VSS    0.93 / 1.08%   0.74 / 1.09%   0.94 / 1.21%
drop, sparse, VDD / VSS  0.81 / 0.88%   0.64 / 0.84%   0.80 / 1.02%
======================== ============== ============== ==============

CI
--

``bash .ci/run`` from a fresh clone of 9dc8aec with an empty ``HOME`` passed
in 2,049 s at 8 threads, beside the first 30 minutes of the release runs. The
commits from 9dc8aec to 7c20686 change only documents, ``runs/`` and the
README.

The released commit's ``doc/build.rst`` names the CI time by two unfilled
words (``CI_MINUTES``, ``CI_RECORD``). The record commit after it gives the
figure above.

Deck windows
------------

The deck check of each release run draws the same 36 windows as the run
``record``. Seed runs on the working build's layouts (``signoff run ...
--only drc --seed N``, three threads each) drew more, all clean:

=============== ====== ============ ================ ======= ======= ========= ======
Layout          Seeds  Drawn        Not drawn        Macro   Channel Lane band East
=============== ====== ============ ================ ======= ======= ========= ======
``g1125``       1-12   134 of 176   42               31      4       3         4
``g1250``       1-12   137 of 176   39               31      4       1         3
derivative      1-8    113 of 150   37               31      3       2         1
=============== ====== ============ ================ ======= ======= ========= ======

The last seeds added 2 to 5 windows each on the full-size layouts. The
undrawn windows lie mostly over the memories, where the median window holds
a few hundred signal wire shapes against about 5,000 for drawn ones. The maps
and lists by region are in ``runs/figures/GRADE/drc_windows.txt`` and
``undrawn_windows.txt`` (``compact`` for the derivative), made by ``make
drc-windows`` and ``make undrawn-windows``. They describe revision 3's
layouts; those of release 1.4's layouts and release 1.7's derivative are at
commit 4d6826d.

Open
----

The items of "Open at release 1.9" in the releases page. The deck check
left 42, 39 and 37 windows undrawn, and the egress gap bounds of the interface
document rest on simulation.
