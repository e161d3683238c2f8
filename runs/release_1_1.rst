Release 1.1
===========

Release 1.1 is commit e937455. It was cloned afresh beside the other
checkouts, given an empty build folder, and built and judged by one
``make signoff`` (``THREADS=8``): synthesis to GDS and views, the whole
sign-off with ``--release``, the sparse-workload power and IR run, the
project's own checks and the views check. The target took 2,154 s, at a peak
of 4.9 GB, and exited 2, because the views check failed on the 69 arcs that
``signoff/pending`` lists. Everything else passed.

The release keeps the design and layout of release 1.0. It judges power and
static drop at SS, 0.63 V, 100 C, in place of the typical corner, and its
timing models are written with the timer setting that the views check called
for (run record "Timing models and abstract against the final layout").

Verdicts
--------

The whole sign-off, as printed::

  signoff 1.6d: lrc_updater (block, asap7); logs in /var/cache/release_1_1_build/signoff/release
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 43 s
  PASS  grid         7 of 7 items passed, 58 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  design       14 of 14 items passed, 61 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  crossings    8 of 8 items passed, 159 s
  PASS  parasitics   3 of 3 items passed, 208 s
  PASS  electrical   13 of 13 items passed, 210 s
  PASS  slack        48 of 48 items passed, 213 s
  PASS  corners      11 of 11 items passed, 218 s
  PASS  lvs          7 of 7 items passed, 274 s
  PASS  equiv        6 of 6 items passed, 334 s
  PASS  rtl          7 of 7 items passed, 506 s
  PASS  routing      5 of 5 items passed, 528 s
  PASS  macros       15 of 15 items passed, 837 s
  PASS  bench        16 of 16 items passed, 845 s
  PASS  coverage     3 of 3 items passed, 860 s
  PASS  power        4 of 4 items passed, 896 s
  PASS  gatesim      24 of 24 items passed, 927 s
  PASS  drc          3 of 3 items passed, 967 s
  PASS  ir           2 of 2 items passed, 981 s
  PASS  mutants      2 of 2 items passed, 1038 s
  PASS  exceptions   3 of 3 items passed, 1038 s
  PASS  constrained  19 of 19 items passed, 1039 s
  PASS  clocks       16 of 16 items passed, 1039 s
  PASS  sdc          21 of 21 items passed, 1041 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lrc_updater: 30 passed; not applicable: frozen, antenna, levels, faults

The sparse-workload run, the own checks and the views check::

  PASS  power        4 of 4 items passed, 304 s
  PASS  ir           2 of 2 items passed, 449 s
  SIGNOFF PARTIAL lrc_updater (not signed off): 2 passed; not run: ...
  utilization: lane band 46.0% (3139 um2 of cells in 6825 um2), block 47.7% (5501 um2 in 11540 um2 outside macros)
  check_floorplan: 0 failures
  SCAN SHIFT PASS
  RESET X: 695 core and 155 cfg cycles checked, 7 egress beats, 4 flushes, 0 failures
  RESET X PASS
  VT MIX PASS: SLVT 7.90% of cells, limit 25%
  error: 69 arcs beyond the allowance
  views check: FAIL, 1 errors; report build/views_check/report.txt

The views check's report is equal, line for line after its header, to the
one of the working checkout in the views run record. The final DEF of the
fresh build is equal byte for byte to the one of release 1.0.

Figures that moved
------------------

Only power and drop moved, because they are now judged at SS. The recorded
power in ``runs/signoff.csv`` had been brought to the SS figure before the
release, and the record check passed with every figure equal.

========================== ================== ================== ============================================
Figure                     Release 1.0        Release 1.1        Why
========================== ================== ================== ============================================
power, full encode         58.05 mW (TT)      54.32 mW (SS)      cell energies fall with the supply, the
                                                                 memories' typical-only share stays
drop, full encode          VDD 0.80%,         VDD 0.90%,         the same drop in mV is a larger share of
                           VSS 1.01%          VSS 1.21%          0.63 V, and the memories draw 11% more
                                                                 current at the lower supply
power, sparse              47.65 mW (TT)      44.70 mW (SS)      as for full encode
drop, sparse               VDD 0.66%,         VDD 0.73%,         as for full encode
                           VSS 0.80%          VSS 0.92%
``lrc_updater_slow.lib``   as written before  136 input arcs     inputs of one gate on the same net timed
                                              changed            one at a time by the writer's timer
``lrc_updater_fast.lib``   as written before  117 input arcs     as for the slow model
                                              changed
========================== ================== ================== ============================================

Setup slack stays +52.7 ps at SS, +113.7 ps at TT and +138.8 ps at FF, hold
+8.7 ps at FF, the die 15,832 um2, and the block 34,218 logic cells after
synthesis and 39,942 placed. The ingress rate stays 99.4%, coverage 99.4% of
lines and branches, and mutants 30 of 30, and 19 of 20 in control logic.

Views
-----

``make views`` wrote these into ``build/backend/views/``. The first eight
are committed in ``views/``, and sign-off's ``rebuilt`` check found each equal
to the committed one. The netlist and parasitics are never committed.

=============================== ========== ================================================================ =========
File                            Bytes      SHA-256                                                          Committed
=============================== ========== ================================================================ =========
``lrc_updater.lef``             134869     c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3 yes
``lrc_updater_slow.lib``        2124289    502d252346b4ca9944201ef073cb653acfcb7c43598d9cfc04de67e07d6ff152 yes
``lrc_updater_fast.lib``        2139789    92bbae9fb74b183d89325a77342b1bc17e7f1bfe29da369196f1f7ce748513eb yes
``lrc_updater_pins.txt``        35050      5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314 yes
``lrc_updater_func.sdc``        424946     dad27f5325fbd625cf97b6891a4aeb2dd17209fbffaa54cb1144dbbd312f4684 yes
``lrc_updater_shift.sdc``       425741     6cfffb1c2a63c5cefb2d33251303b3f5353401e6327618207639d416ab877f1f yes
``lrc_updater_scan_chains.txt`` 1625       4152d478467b1227269caad7ebd2da9fc0754f1eafe0f7410b33f8ccc4207eb2 yes
``lrc_updater_scan_order.txt``  313670     448f22d784e1d345e4f6d139bbefee86d14d49f411cf7349e1768b9c735b8977 yes
``lrc_updater.v``               7248857    e72e6b5bca7add8049b3fc7c4a34e8786e817eee245773f12da965ace0e198d2 no
``lrc_updater.spef``            46753453   50ae5b9fb1d83f4b1862e3dd44106f34f41412d027e0bcd11f309ae09402fba2 no
=============================== ========== ================================================================ =========

Only the two timing models differ from release 1.0. The GDS (54,332,190
bytes) carries its build time in its header, so its checksum changes with
every build; its content is held to the database by sign-off's ``drc`` check.

What was not checked or is open
-------------------------------

- The views check lists 69 late clock-to-output arcs of the FF model at
  80 ps and 46.08 fF up to 0.46 ps beyond their allowance, later than the
  layout. They stand in ``signoff/pending``.
- Flat timing across a hierarchy: the block has one level, and the DPU's
  timing with two instances is the top level's.
- Antennas: the kit has no antenna rules.
- DRC outside the 36 windows that this run drew. The seeded runs on the same
  layout (``runs/signoff_release.rst``) drew 77.3% of the die and found no
  violation; 40 windows were never drawn.
- LVS at device level: the kit has no LVS deck, so the GDS's metal and vias
  were traced to the cells' pins and no device was extracted. The memories
  are black boxes with their LEF pins.
- Everything that involves the memories rests on their typical-only timing
  and power views, and is an estimate: paths into and out of them, power and
  IR drop.
- 242 of 20,564 compare points of the RTL check rest on random runs rather
  than proof, and crossings were searched in mode ``func`` only.
- Glitch power: the activity comes from a run without cell delays.
- The DPU top-level owner has not yet accepted the abstract.
