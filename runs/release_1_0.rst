Release 1.0
===========

Release 1.0 is commit 55ed395. The repository keeps no tags, so a release is
named by its commit, as in the release table of the README. The commit was
cloned afresh beside the other checkouts, given an empty build folder, and
built and judged by one ``make signoff`` (``THREADS=8``): synthesis to GDS and
views, the whole sign-off with ``--release``, the sparse-workload power and IR
run, and the project's own checks. The target exited 0 after 1,797 s, at a peak of 5.7 GB.

Verdicts
--------

The whole sign-off, as printed::

  signoff 1.6d: lrc_updater (block, asap7); logs in /var/cache/release_1_0_build/signoff/release
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      8 of 8 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 41 s
  PASS  grid         7 of 7 items passed, 55 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 170 s
  PASS  parasitics   3 of 3 items passed, 173 s
  PASS  electrical   13 of 13 items passed, 174 s
  PASS  slack        48 of 48 items passed, 179 s
  PASS  corners      11 of 11 items passed, 181 s
  PASS  crossings    8 of 8 items passed, 202 s
  PASS  lvs          7 of 7 items passed, 246 s
  PASS  coverage     3 of 3 items passed, 356 s
  PASS  macros       15 of 15 items passed, 537 s
  PASS  power        4 of 4 items passed, 658 s
  PASS  bench        16 of 16 items passed, 666 s
  PASS  routing      5 of 5 items passed, 884 s
  PASS  gatesim      24 of 24 items passed, 957 s
  PASS  drc          3 of 3 items passed, 972 s
  PASS  ir           2 of 2 items passed, 975 s
  PASS  exceptions   3 of 3 items passed, 1057 s
  PASS  constrained  19 of 19 items passed, 1057 s
  PASS  clocks       16 of 16 items passed, 1057 s
  PASS  sdc          21 of 21 items passed, 1058 s
  PASS  mutants      2 of 2 items passed, 1089 s
  PASS  rtl          7 of 7 items passed, 1094 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lrc_updater: 30 passed; not applicable: frozen, antenna, levels, faults

The sparse-workload run and the own checks::

  PASS  power        4 of 4 items passed, 289 s
  PASS  ir           2 of 2 items passed, 436 s
  SIGNOFF PARTIAL lrc_updater (not signed off): 2 passed; not run: ...
  utilization: lane band 46.0% (3139 um2 of cells in 6825 um2), block 47.7% (5501 um2 in 11540 um2 outside macros)
  check_floorplan: 0 failures
  SCAN SHIFT PASS
  RESET X: 695 core and 155 cfg cycles checked, 7 egress beats, 4 flushes, 0 failures
  RESET X PASS
  VT MIX PASS: SLVT 7.90% of cells, limit 25%

The final DEF of the fresh build is equal byte for byte to that of run
``release`` in the working checkout, so the figures of that run's record
(``runs/signoff_release.rst``) hold for release 1.0 as well.

Recorded figures
----------------

The record check compares these with ``runs/signoff.csv`` within 2% (of the
period for a slack) and passed. They came out equal:

========================== ====================== ======================
Figure                     ``runs/signoff.csv``   Release 1.0
========================== ====================== ======================
``bench_cycles``           2646                   2646
``bench_ingress_rate_pct`` 99.4                   99.4
``cell_area_um2``          6042.94                6042.94
``core_area_um2``          15279.2                15279.20
``die_area_um2``           15832                  15831.96
``excepted_endpoints``     1300                   1300
``exceptions``             14                     14
``hold_slack_ns``          0.008657               0.008657
``max_delays_ns``          0.8888                 0.8888
``period_ns``              0.8888                 0.8888
``power_mw``               58.0525                58.0525
``setup_slack_ns``         0.052682               0.052682
``synth_cells``            34236                  34236
``timed_endpoints``        28480                  28480
``wire_length_um``         283852                 283852.10
========================== ====================== ======================

Other figures of the run: hold slack +8.7 ps at FF, setup +113.7 ps at TT and
+138.8 ps at FF; static drop VDD 0.80% and VSS 1.01% on the full-encode
workload (58.1 mW), VDD 0.66% and VSS 0.80% on the sparse one (47.6 mW);
34,218 logic cells synthesized, 39,942 placed; coverage 99.4% of lines and
branches; mutants 30 of 30, and 19 of 20 in control logic.

Views
-----

``make views`` wrote these into ``build/backend/views/``. The first eight
are committed in ``views/``, and sign-off's ``rebuilt`` check found each equal
to the committed one. The netlist and parasitics are never committed.

=============================== ========== ================================================================ =========
File                            Bytes      SHA-256                                                          Committed
=============================== ========== ================================================================ =========
``lrc_updater.lef``             134869     c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3 yes
``lrc_updater_slow.lib``        2124197    5dd7e7e606df2b5e018b5172a9cff65f2d40ebb650f96311246432cb972435b0 yes
``lrc_updater_fast.lib``        2139778    3a7ba44cb09ea093668f84a7ea7e4d652a829ee48e5a1d7fbd7ff49b64f08f15 yes
``lrc_updater_pins.txt``        35050      5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314 yes
``lrc_updater_func.sdc``        424946     dad27f5325fbd625cf97b6891a4aeb2dd17209fbffaa54cb1144dbbd312f4684 yes
``lrc_updater_shift.sdc``       425741     6cfffb1c2a63c5cefb2d33251303b3f5353401e6327618207639d416ab877f1f yes
``lrc_updater_scan_chains.txt`` 1625       4152d478467b1227269caad7ebd2da9fc0754f1eafe0f7410b33f8ccc4207eb2 yes
``lrc_updater_scan_order.txt``  313670     448f22d784e1d345e4f6d139bbefee86d14d49f411cf7349e1768b9c735b8977 yes
``lrc_updater.v``               7248857    e72e6b5bca7add8049b3fc7c4a34e8786e817eee245773f12da965ace0e198d2 no
``lrc_updater.spef``            46753453   50ae5b9fb1d83f4b1862e3dd44106f34f41412d027e0bcd11f309ae09402fba2 no
=============================== ========== ================================================================ =========

The GDS (54,332,190 bytes) carries its build time in its header, so its
checksum changes with every build; its content is held to the database by
sign-off's ``drc`` check.

What was not checked
--------------------

- Flat timing across a hierarchy: the block has one level, and the DPU's
  timing with two instances is the top level's.
- Antennas: the kit has no antenna rules.
- DRC outside the 36 windows that this run drew. Twelve runs with other seeds
  on the same layout (``runs/signoff_release.rst``) drew 77.3% of the die and
  found no violation; 40 windows were never drawn.
- LVS at device level: the kit has no LVS deck, so the GDS's metal and vias
  were traced to the cells' pins and no device was extracted. The memories
  are black boxes with their LEF pins.
- Everything that involves the memories rests on their typical-only timing
  and power views, and is an estimate: paths into and out of them, power and
  IR drop.
- 242 of 20,564 compare points of the RTL check rest on random runs rather
  than proof, and crossings were searched in mode ``func`` only.
- Glitch power: the activity comes from a run without cell delays.
- The DPU top-level owner has not yet taken the abstract.
