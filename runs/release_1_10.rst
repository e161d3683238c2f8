Release 1.10
============

Release 1.10 (commit 844c6ac) changes no design file. The specification's
table of the compact derivative gives its spare clusters as 37, placed
before the clock tree, as its layout has them (37 clusters, 444 cells), and
the three variants of the pipeline model run on one thread, so that each
stops on the same state in every run.

Runs
----

Each grade was built from a fresh clone beside the working checkout, with an
empty build folder, by one ``make signoff GRADE=...``, ``g1125`` at
``THREADS=7`` and ``g1250`` at ``THREADS=6``, side by side. ``make signoff``
of ``g1125`` ran its layout and then the derivative's.

First, at commit 3fedb37 (the specification's change alone):

========= =========== =========
Grade     Exit status Wall time
========= =========== =========
``g1125`` 2           5,083 s
``g1250`` 0           3,198 s
========= =========== =========

Sign-off passed all three configurations with ``--release`` (30 passed
each), and the final DEFs equal those of the working build's runs
``record``. ``g1125`` exited 2 on one own check: the variant of the
pipeline model with ``RELEASE_AFTER_ZERO`` false stopped on the invariant
``drained array matches the reference`` and not on ``flush missed a dirty
row``, the error that ``make model-cases`` names for it. The variants ran on
two threads, whose search order changes from run to run. Twelve runs of the
variant's verifier on the working checkout gave: on one thread, six of six
stopped on ``flush missed a dirty row`` after 5,218,284 states; on two
threads, three of six stopped on the drained-array invariant, after 98,254
to 763,381 states. Commit 844c6ac runs the variants on one thread
(``MODEL_CASE_THREADS``); ``make model-cases`` then caught all three on the
working checkout.

Then, at commit 844c6ac:

========= =========== =========
Grade     Exit status Wall time
========= =========== =========
``g1125`` 0           5,601 s
``g1250`` 0           3,321 s
========= =========== =========

The verdicts, as printed with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-compact: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults

Every run passed ``lock`` and ``record``. The own checks and bad inputs
passed in all three configurations, ``make model-cases`` catching each
variant with its named error in both runs.

The last 38 minutes of the ``g1125`` run shared the machine with the CI run
below.

Layouts and figures
-------------------

The final DEFs of both sets of release clones equal those of the working
build's runs ``record`` and release 1.9's (SHA-256, first 16 digits):
``g1125`` 91fcbfa3a88e43c0, ``g1250`` 74bfe7d128882f44, derivative
e3d096d60292b3b0. The figures of the runs at 844c6ac equal release 1.9's:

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

Sign-off's mutants at the release: 29 of 30 (mutant 21 survives) and 17 of
20 control mutants (90, 92 and 108 survive) in each configuration. The power
check catches 21 and 92; the power-recovery bench's run ``counter_carry``
catches 90, but sign-off counts the design's own testbench alone at a
release; no port sequence tells 108 apart (Open at release 1.6).

CI
--

``bash .ci/run`` from a fresh clone of 3fedb37 with an empty ``HOME`` passed
in 1,650 s at 8 threads, beside the last 20 minutes of the ``g1125`` release
run. CI runs no model variant, so commit 844c6ac does not change what it
runs. ``bash .ci/run`` from a fresh clone of 844c6ac with an empty ``HOME`` passed
in 2,225 s at 8 threads, beside the last 38 minutes of the ``g1125`` release
run.

Open
----

The items of "Open at release 1.9" in the releases page stand, unchanged
by this release.
