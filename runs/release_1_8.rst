Release 1.8
===========

Release 1.8 (commit 4d6826d) changes no design file. It adds the hand-off
records: rows of the runs table for the compact derivative and release 1.7,
the deck windows of the derivative over seeds 1 to 37 and the undrawn
windows of the three base layouts by region (run record "Deck-check windows
after release 1.7"), two own checks (``make undrawn-windows`` with its bad
input, ``make readme-tables`` with its bad input, both in ``make signoff``'s
own checks and cases, none in CI), and a README whose tables all render.

Runs
----

Each grade was built from a fresh clone of 4d6826d beside the working
checkout, with an empty build folder, by one ``make signoff GRADE=...
THREADS=7``, the two grades side by side. ``make signoff`` of ``g1125`` ran
release 1.4, revision 1, revision 2 and then the derivative. Its last 40
minutes shared the machine with the CI run below, which is why it took
longer than release 1.7's 7,004 s.

========= =========== =========
Grade     Exit status Wall time
========= =========== =========
``g1125`` 0           8,710 s
``g1250`` 0           7,000 s
========= =========== =========

The verdicts, as printed with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-compact: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r2: 31 passed; not applicable: antenna, levels, faults

Every run passed ``lock``, and the derivative passed ``record``. The own
checks and bad inputs passed in all seven configurations, among them the new
``readme-tables`` and ``undrawn-windows-case``.

Layouts and figures
-------------------

The final DEFs of the release clones equal release 1.7's (SHA-256, first 16
digits): ``g1125`` 25fef9f6f8bfb332, revision 1 9d5d0b1c1c0b104c, revision 2
8f42387b80f4f41e, derivative 80c23ea0c7f07d99; ``g1250`` 0e806761fe612792,
revision 1 ced79a7085dcde0f, revision 2 9c28a33040994068. The figures of the
release runs (``release``, ``ir_sparse`` and their ``r1_`` and ``r2_``
forms, and the derivative's ``release`` and ``ir_sparse``) equal release
1.7's to the digits that the README gives:

======================== ============== ============== ==============
Figure                   ``g1125`` r2   ``g1250`` r2   derivative
======================== ============== ============== ==============
setup, SS                +59.4 ps       +30.1 ps       +53.7 ps
hold                     +9.9 ps        +7.3 ps        +8.1 ps
shift setup, SS          +123.7 ps      +45.8 ps       +187.1 ps
power, full encode       44.09 mW       45.65 mW       44.16 mW
power, sparse            35.30 mW       35.97 mW       35.36 mW
drop, full, VDD / VSS    0.91 / 1.08%   0.72 / 1.09%   0.99 / 1.18%
drop, sparse, VDD / VSS  0.81 / 0.89%   0.61 / 0.92%   0.86 / 0.98%
======================== ============== ============== ==============

Release 1.4's layouts: ``g1125`` +62.3 / +9.9 ps, 44.08 mW; ``g1250``
+29.4 / +9.1 ps, 45.64 mW.

CI
--

``bash .ci/run`` from a fresh clone of 4d6826d with an empty ``HOME`` passed
in 1,228 s, beside the end of the ``g1125`` release run. The record commits after 4d6826d change only ``runs/`` and the
README.
