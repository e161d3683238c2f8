Release 1.2
===========

Release 1.2 is commit 3f1883a. It was cloned afresh beside the other
checkouts, given an empty build folder, and built and judged by one
``make signoff`` (``THREADS=8``): synthesis to GDS, the hand-off extraction
and the views, the whole sign-off with ``--release``, the sparse-workload
power and IR run, the project's own checks, the views check and its bad
inputs. The target took 2,170 s, at a peak of 5.5 GB, and exited 2, because
the views check failed on the five arcs that ``signoff/pending`` lists.
Everything else passed.

The release keeps the design and layout of release 1.0. Its SPEF and both
timing models come from the hand-off extraction, which is made as sign-off's
is and equals it net for net (run record "Hand-off extraction"), and its
views check allows model error by direction (run record "Timing models and
abstract against the final layout").

Verdicts
--------

The whole sign-off, as printed::

  signoff 1.6d: lrc_updater (block, asap7); logs in /var/cache/release_1_2_build/signoff/release
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 4 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 39 s
  PASS  grid         7 of 7 items passed, 54 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 66 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  crossings    8 of 8 items passed, 156 s
  PASS  parasitics   3 of 3 items passed, 193 s
  PASS  electrical   13 of 13 items passed, 194 s
  PASS  slack        48 of 48 items passed, 196 s
  PASS  corners      11 of 11 items passed, 196 s
  PASS  lvs          7 of 7 items passed, 226 s
  PASS  equiv        6 of 6 items passed, 249 s
  PASS  bench        16 of 16 items passed, 596 s
  PASS  rtl          7 of 7 items passed, 621 s
  PASS  power        4 of 4 items passed, 706 s
  PASS  macros       15 of 15 items passed, 802 s
  PASS  ir           2 of 2 items passed, 874 s
  PASS  coverage     3 of 3 items passed, 895 s
  PASS  routing      5 of 5 items passed, 915 s
  PASS  gatesim      24 of 24 items passed, 917 s
  PASS  drc          3 of 3 items passed, 968 s
  PASS  exceptions   3 of 3 items passed, 981 s
  PASS  constrained  19 of 19 items passed, 981 s
  PASS  clocks       16 of 16 items passed, 981 s
  PASS  sdc          21 of 21 items passed, 983 s
  PASS  mutants      2 of 2 items passed, 1027 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lrc_updater: 30 passed; not applicable: frozen, antenna, levels, faults

The sparse-workload run, the own checks, the views check and its bad inputs::

  PASS  power        4 of 4 items passed, 287 s
  PASS  ir           2 of 2 items passed, 434 s
  SIGNOFF PARTIAL lrc_updater (not signed off): 2 passed; not run: ...
  utilization: lane band 46.0% (3139 um2 of cells in 6825 um2), block 47.7% (5501 um2 in 11540 um2 outside macros)
  check_floorplan: 0 failures
  SCAN SHIFT PASS
  RESET X: 695 core and 155 cfg cycles checked, 7 egress beats, 4 flushes, 0 failures
  RESET X PASS
  VT MIX PASS: SLVT 7.90% of cells, limit 25%
  hand-off against sign-off SS: capacitance: median +0.000%, worst +0.000% on _0001_ (0.3418 against 0.3418 fF), 0 nets beyond 1% (0.00%)
  hand-off against sign-off SS: resistance: median +0.000%, worst +0.000% on _0001_ (167.7 against 167.7 ohm), 0 nets beyond 1% (0.00%)
  spef compare: PASS
  hand-off against sign-off FF: capacitance: median +0.000%, worst +0.000% on _0001_ (0.3418 against 0.3418 fF), 0 nets beyond 1% (0.00%)
  hand-off against sign-off FF: resistance: median +0.000%, worst +0.000% on _0001_ (167.7 against 167.7 ohm), 0 nets beyond 1% (0.00%)
  spef compare: PASS
  error: 5 arcs beyond the allowance
  views check: FAIL, 1 errors; report build/views_check/report.txt
  committed views: exit 1
  views_check_arc_moved: exit 1
  views_check_pin_renamed: exit 1
  hold cases: FF hold egr_tready rise core_clk moved by -0.2750 ps (optimistic), 0.2350 ps (pessimistic) and 5.0150 ps (beyond the margin)
  views_check_hold_optimistic: exit 1
  views_check_hold_pessimistic: exit 1
  views_check_hold_margin: exit 1
  spef_compare_cap_raised: exit 1
  make: *** [Makefile:44: signoff] Error 1

``make views-check-cases`` itself passed: each bad input failed with its own
message, and the pessimistic hold case failed only on the five listed arcs,
as the committed views do. The make program reports a failed recipe with its
own exit status 2. The views check's report is equal, line for line after
its header, to the one of the working checkout in the views run record. The
final DEF of the fresh build is equal byte for byte to the one of release
1.0.

Figures that moved
------------------

No sign-off figure moved: the ``release`` and ``ir_sparse`` runs give every
figure of release 1.1 but the simulator's run time. Setup slack stays
+52.7 ps at SS, +113.7 ps at TT and +138.8 ps at FF, hold +8.7 ps at FF,
power 54.3 mW (full encode) and 44.7 mW (sparse) at SS, drop VDD 0.90% and
VSS 1.21% (full encode), the die 15,832 um2.

What moved is in the hand-off:

=========================== ===================== ===================== =============================================
Figure                      Release 1.1           Release 1.2           Why
=========================== ===================== ===================== =============================================
hand-off SPEF               the finish stage's    the hand-off          made as sign-off's extraction is; equal to
                            extraction            extraction            it net for net
SPEF against sign-off's,    C +16.8%, R -2.0%;    0.000% and 0.000%;    the same extractor, rules and cut
median; nets beyond 1%      41,094 and 38,694     0 and 0               resistances
``lrc_updater_slow.lib``,   written from the      written from the      the models' tables follow the parasitics
``lrc_updater_fast.lib``    finish stage's SPEF   hand-off SPEF
``lrc_updater_func.sdc``,   reference pin         reference pin         the register nearest the mean clock
``lrc_updater_shift.sdc``   ``u_loader/           ``gen_lane[6].        arrival, found on the new parasitics
                            coefficients_set1     u_lane/entry_old[26]``
                            [162]``               
worst hold optimism of      28.07 ps (SS),        0.21 ps (SS),         the models read the parasitics that the
the models                  13.16 ps (FF)         0.12 ps (FF)          layout is judged on
views check, arcs beyond    69 (pessimistic, by   5 (optimistic, by     allowance by direction, and the layout
                            up to 0.46 ps)        up to 0.59 ps)        timed with the wire to each output port
=========================== ===================== ===================== =============================================

Views
-----

``make views`` wrote these into ``build/backend/views/``. The first eight
are committed in ``views/``, and sign-off's ``rebuilt`` check found each equal
to the committed one. The netlist and parasitics are never committed.

=============================== ========== ================================================================ =========
File                            Bytes      SHA-256                                                          Committed
=============================== ========== ================================================================ =========
``lrc_updater.lef``             134869     c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3 yes
``lrc_updater_slow.lib``        2129681    7f501bd6a07e8a358dd319d42d7b31bdf43d23db49dee2d9b85e38f2729ae97e yes
``lrc_updater_fast.lib``        2145560    6d828ccba515a3fc9facd8a820b83c5cb4890d664fcf787c2bf5f545913272b2 yes
``lrc_updater_pins.txt``        35050      5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314 yes
``lrc_updater_func.sdc``        423362     6db3e79deb4ba3e3b96ef4db2e4e2ec397e4d6fabd4cb0c6fbaa84ba496433e7 yes
``lrc_updater_shift.sdc``       424157     b6d4460236df8460668f9fa63513bd148b39a064177ee66c2f75da212b625810 yes
``lrc_updater_scan_chains.txt`` 1625       4152d478467b1227269caad7ebd2da9fc0754f1eafe0f7410b33f8ccc4207eb2 yes
``lrc_updater_scan_order.txt``  313670     448f22d784e1d345e4f6d139bbefee86d14d49f411cf7349e1768b9c735b8977 yes
``lrc_updater.v``               7248857    e72e6b5bca7add8049b3fc7c4a34e8786e817eee245773f12da965ace0e198d2 no
``lrc_updater.spef``            60785008   827bc967e6bb3b53c5bd1e0053293b37419d6cacb34cadcbaedba24e82f71ff2 no
=============================== ========== ================================================================ =========

The abstract, pin order, scan files and netlist are equal to release 1.1's.
The SPEF is equal to sign-off's ``SS.spef`` of this run but for its blank
date line. The GDS (54,332,190 bytes) carries its build time in its header,
so its checksum changes with every build; its content is held to the
database by sign-off's ``drc`` check.

What was not checked or is open
-------------------------------

- The views check lists five reset-to-output late arcs at 80 ps and 46.08 fF
  (``core_rst_n`` to ``dsc_ready``, both edges at SS and FF, and to
  ``ing_tready``, falling, at SS), optimistic by up to 2.96 ps, 0.59 ps beyond
  their allowance. They stand in ``signoff/pending``.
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
