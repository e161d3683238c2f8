Release 1.4
===========

Release 1.4 is commit 7635d0c. It lowers the block's power on both speed
grades by skipping the accumulator reads of rows known clean and by clock
gates on the wide register banks that hold their value, with the die, pins
and abstract of release 1.3 (power recovery record). The commit was cloned
twice beside the other checkouts, once for each grade, each clone with an
empty build folder, and each was built and judged by one ``make signoff``
with ``THREADS=7``, the two side by side:

==================== ===================== ================== ===========
Grade                Command               Wall time, peak    Exit status
==================== ===================== ================== ===========
``g1125``            ``make signoff``      1,254 s, 4.8 GB    2
``g1250``            ``make signoff        1,287 s, 4.9 GB    2
                     GRADE=g1250``
==================== ===================== ================== ===========

Each target ran synthesis to GDS, the hand-off extraction and the views, the
whole sign-off with ``--release``, the sparse-workload run (power, IR drop,
timing and the goals), the own checks, the views check and its bad inputs.
The layout stages, floorplan to GDS, took 81 s (``g1125``) and 113 s
(``g1250``) by their time files. Both exited 2 for one reason: the views check
failed on the arcs that ``signoff/pending`` lists for the grade. Everything
else passed in both.

Verdicts
--------

As printed, with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults

In both runs ``lock``, ``rebuilt`` (8 of 8), ``goals`` (4 of 4: ingress rate,
die area, ``period_ns`` at most 0.8888 or 0.8, ``power_mw`` at most 49.9 or
51.9) and ``record`` (17 of 17) passed. The other steps of each target, as
printed:

========================== ======================================= =======================================
Step                       ``g1125``                               ``g1250``
========================== ======================================= =======================================
sparse workload            ``SIGNOFF PARTIAL``, 7 passed;          ``SIGNOFF PARTIAL``, 7 passed;
                           ``power_mw`` 35.298 (at most 41.1);     ``power_mw`` 35.966 (at most 42.5);
                           VDD 0.81%, VSS 0.89%                    VDD 0.61%, VSS 0.92%
floorplan                  ``check_floorplan: 0 failures``         ``check_floorplan: 0 failures``
scan shift, reset          ``SCAN SHIFT PASS``, ``RESET X PASS``   ``SCAN SHIFT PASS``, ``RESET X PASS``
Vt mix                     ``SLVT 3.56% of cells``                 ``SLVT 6.13% of cells``
abstract against g1125's   0 differences; the moved pin caught     0 differences; the moved pin caught
hand-off SPEF              ``spef compare: PASS`` at SS and FF     ``spef compare: PASS`` at SS and FF
views check                ``error: 30 arcs beyond the allowance`` ``error: 16 arcs beyond the allowance``
views check's bad inputs   each failed with its own message        each failed with its own message
========================== ======================================= =======================================

The make program reported::

  make[1]: *** [mk/views_check.mk:62: views-check] Error 1
  make: *** [Makefile:63: signoff] Error 1

The views check's 30 arcs of ``g1125`` are 12 reset-to-output arcs and 18
egress clock-to-output arcs at 80 ps and 46.08 fF, up to 0.63 ps beyond the
optimistic allowance. The 16 of ``g1250`` are 12 reset-to-output arcs (up to
1.04 ps beyond) and the four setup arcs of ``dsc_valid`` falling, whose model
is 11.9 ps (SS) and 5.6 ps (FF) below the layout. Both rows of
``signoff/pending`` give the causes, and the integration notes (Changes in
release 1.4) give what they mean for the DPU.

Figures by grade
----------------

From the four runs (slack in ps, power and drop at SS), against release 1.3's
own runs:

=================================== ================== ================== ================== ==================
Figure                              ``g1125`` 1.3      ``g1125`` 1.4      ``g1250`` 1.3      ``g1250`` 1.4
=================================== ================== ================== ================== ==================
power, full encode (at most)        54.32 mW           44.08 mW (49.9)    56.42 mW           45.64 mW (51.9)
power, sparse update (at most)      44.70 mW           35.30 mW (41.1)    46.17 mW           35.97 mW (42.5)
setup slack, SS (kept)              +52.7              +62.3 (25)         +36.0              +29.4 (18)
descriptor input, SS                                   +62.3                                 +29.4
hold slack, FF                      +8.7               +9.9               +8.9               +9.1
reset to ``dsc_ready``, SS          +69.6              +118.2             +47.4              +50.6
drop, full encode, VDD / VSS        0.90% / 1.21%      0.91% / 1.08%      0.80% / 1.24%      0.72% / 1.09%
drop, sparse update, VDD / VSS      0.73% / 0.92%      0.81% / 0.89%      0.68% / 0.95%      0.61% / 0.92%
cells, synthesized                  34,236             32,059             34,659             32,579
cells, placed                       39,942             37,928             40,325             38,239
SLVT share                          7.90%              3.56%              4.81%              6.13%
ingress rate                        99.4%              99.4%              99.4%              99.4%
coverage, lines / branches          99.4% / 99.4%      99.4% / 99.4%      99.4% / 99.4%      99.4% / 99.4%
mutants, all / control              30 of 30, 19 of 20 29 of 30, 17 of 20 30 of 30, 19 of 20 29 of 30, 17 of 20
views check, arcs beyond            5                  30                 11                 16
=================================== ================== ================== ================== ==================

The descriptor input class is the worst setup path of both layouts
(``runs/figures/GRADE/worst_paths_summary.txt``, review row P3); release 1.3's
figure for it is not in its record. At a release sign-off counts the mutants
of the design's own testbench alone. With the power-recovery bench, whose run
``counter_carry`` catches mutant 90, the control figure is 18 of 20 (run
``ci_function``, ``g1125``, at commit d20c91c). The survivors are 21 and 92,
which change only a gate enable or the skip flag and which the power check
catches (power mutants record), and 107, the register port's address capture
that release 1.3 listed as 103.

Each grade's routed netlist was proved equal to the RTL (``make equiv`` with
``EQUIV_NETLIST`` set to the grade's ``final.v``, which is the release run's
file to the last byte, SHA-256 below), and both exited 0. Sign-off's own
``equiv`` step passed 6 of 6 in both runs.

DRC windows
-----------

The deck check draws 36 of the die's 176 windows of 10 um a run, and a seed
draws others. On each grade's layout (the same GDS as the release run's,
SHA-256 below) ``signoff run ... --only drc --seed N`` ran for seeds 1 to 29,
each into ``build/GRADE/signoff/drc_seedN``, at three threads (seed 1 at four), up to four runs
side by side, 273 to 441 s each. Every one passed the deck with no
violation beyond the rules that stock blocks break. ``make drc-windows``
counted the windows over the release run and the seeds, in seed order:

===================== ========================= =========================
Seeds                 ``g1125`` new windows     ``g1250`` new windows
===================== ========================= =========================
release run           36                        36
1 to 5                28, 16, 7, 11, 4          26, 15, 8, 12, 6
6 to 10               6, 5, 9, 3, 6             6, 6, 10, 3, 6
11 to 15              1, 2, 2, 2, 1             1, 3, 2, 0, 0
16 to 20              1, 0, 1, 0, 1             1, 0, 1, 0, 2
21 to 25              0, 0, 0, 0, 0             0, 0, 0, 0, 0
26 to 29              0, 1, 1, 1                0, 1, 1, 1
drawn                 145 of 176, 82.4%         147 of 176, 83.5%
===================== ========================= =========================

Seeds 21, 22 and 23 were the first three in a row to add no window on both
grades, at 142 (``g1125``) and 144 (``g1250``) windows drawn. The seeds that
were already running went on to 29, and 27 to 29 each added one more, so
three empty seeds do not mean that the draw has reached every window it can
reach. The maps, north at the top, one character a window (``#`` drawn),
``g1125`` then ``g1250``::

  #..#.#..####...#    #.##.#..####...#
  #.#######.####..    #.#######.####..
  #.##.#.##.######    #.##.#.##.######
  #.##.####.#####.    #.##.####.#####.
  ###############.    ###############.
  ###############.    ###############.
  ##############..    ###############.
  ##############..    ##############..
  ##############..    ##############..
  ##############..    ##############..
  ###############.    ###############.

The 31 and 29 windows not drawn lie mostly along the east edge over the
profile store and in the north rows over the accumulators, as in release
1.3. They were not checked by the deck.

Views
-----

Sizes in bytes and SHA-256 of the views and the built files, from the two
fresh builds (``stat -c %s`` and ``sha256sum`` in ``build/GRADE/backend``).
The committed views of each grade are equal to the built ones (``rebuilt``,
and ``cmp`` of every file). The abstract and the pin order are release 1.3's
files byte for byte, and the two grades' abstracts are the same file.

``g1125``::

  lrc_updater.lef              134869  c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3
  lrc_updater_slow.lib        2142815  7cf3037ff87da007dc525681c7c0b6b3b8e9c2ded76daa6132b8b59809eeded3
  lrc_updater_fast.lib        2165607  2ee48587f741c56a6e5570b47c07115dec8d25cb6b923e02efe1b6c534762628
  lrc_updater_func.sdc         404354  0961302cda61e8abdfc07976183cabee92d57bf78fbfdde7b72dcfc10759a1cb
  lrc_updater_shift.sdc        405149  115f7d16e1956a9e2d28049053808b07c481bb9d9178f67ebacc5ed8fb584670
  lrc_updater_pins.txt          35050  5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314
  lrc_updater_scan_chains.txt    1721  ee96fd62f058ff50d05d0efca9886077ea402b37f495cc4c6dbfb8bd40907fbc
  lrc_updater_scan_order.txt   324631  4e002aca3ccbd6b2626e5c0e3ed37f060f5e248990ac2a47c6d2f67eae203f57
  lrc_updater.v               6942705  4350b9d1f8c805cafbfdeb27b320bcf65589ac33c108c0ef666c5922666304a7
  lrc_updater.spef           58039626  c8a314ed5dd70a293d0058c4857ab8129a78f6244c98db57d9c3d2f6ccd4db5e
  final.gds                  53429982  a479a04a06fd0167a552586b367c55db56be44dfdc5446389b5f489fcfbb5f97
  final.def                  47528332  25fef9f6f8bfb332d59715f8b246504d585e6e68cb86a3e0c686605e4a3f3fc7

``g1250``::

  lrc_updater.lef              134869  c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3
  lrc_updater_slow.lib        2112420  4e12e521dc0650a90ee4d1c5474275e04885e5f7d0235de70f6508fa5818bd04
  lrc_updater_fast.lib        2152265  6b9f28e1b861b99a79cdcd317b22383de3809e0b90282f5356b3cb69ff283e5c
  lrc_updater_func.sdc         412898  f56daaf3575c123c0c31b255fff05a2f005f5faddeab622423f054b7207d78ab
  lrc_updater_shift.sdc        413693  deed8076609fc9820b39f17a87a0355c7bc8371897815fdf11a1dedd65908792
  lrc_updater_pins.txt          35050  5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314
  lrc_updater_scan_chains.txt    1731  db9515b89ce470d7ae3e02efed0fb15fd488ae3483faa8cec4faa9caf5b163ff
  lrc_updater_scan_order.txt   324631  0384d2bc94a5073579c20a8b926ce471b80337506f4f6a3ce515231e02d4eb7f
  lrc_updater.v               7073589  0ef39a795820d8c4020d3f468e21bbf3f6623792859597b4f4c13f44cade4f8c
  lrc_updater.spef           57090653  fd8c1774edd4f3499b9772f57f3179df26cba8f5fc129d673204d1fdd6f3c7d5
  final.gds                  52565770  c45aa334cefc2b0b1d6b89ebadff4e8d67212f70c9da42710f6f22b12b5e4c9f
  final.def                  46439307  0e806761fe612792e6dc47a8790fc9efa011366f0fb7ed9745ab43b630824c54

Both final DEFs equal those of the working build of commit 1e81f14 whose
figures the power recovery record and the integration notes give.

Not done in this release: the views check's listed arcs stay open, the 31
and 29 DRC windows above were not drawn, and the DPU top-level owner has not
accepted either grade's abstract.
