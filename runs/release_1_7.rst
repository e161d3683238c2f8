Release 1.7
===========

Release 1.7 (commit b343289) adds the compact derivative of ``g1125``
(``lrc_updater-g1125-compact``): revision 2's function laid out anew in a die of
13,498 um2, 85% of the released 15,832 um2. The released layouts of both
grades, release 1.4 and revisions 1 and 2, are unchanged.

Runs
----

Each grade was built from a fresh clone of b343289 beside the working
checkout, with an empty build folder, by one ``make signoff GRADE=...
THREADS=7``, the two grades side by side. ``make signoff`` of ``g1125`` ran
release 1.4, revision 1, revision 2 and then the derivative.

========= =========== =========
Grade     Exit status Wall time
========= =========== =========
``g1125`` 0           7,004 s
``g1250`` 0           5,507 s
========= =========== =========

The verdicts, as printed with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r2: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-compact: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r2: 31 passed; not applicable: antenna, levels, faults

Every run passed ``lock``, and the derivative passed ``record`` against the
row of its first run (``build/g1125-compact/signoff/record``). Every own
check and bad input passed in all seven configurations, among them the
derivative's floorplan check (band 57.5%, 39 spare flip-flops by the spare
report), scan shift (39 spare flip-flops left out, as the spare stage
reports), four-state reset on the twice-patched sources, Vt mix, the abstract
by pin rank against release 1.4's, the egress and floorplan cases and the
views check with its bad inputs.

``bash .ci/run`` (fresh clone, empty ``HOME``, 8 threads) passed in 1,108 s at
commit db06b86, which differs from b343289 only in the tools notes.

Released layouts
----------------

The final DEFs of the release clones equal release 1.6's byte for byte:

============================== ================================================================
Layout                         SHA-256 of ``final.def``
============================== ================================================================
``g1125``, release 1.4         25fef9f6f8bfb332d59715f8b246504d585e6e68cb86a3e0c686605e4a3f3fc7
``g1250``, release 1.4         0e806761fe612792e6dc47a8790fc9efa011366f0fb7ed9745ab43b630824c54
``g1125``, revision 1          9d5d0b1c1c0b104cfe10b0d29bc3cefecb575b31723f5b07f3cf884eabe6d74c
``g1250``, revision 1          ced79a7085dcde0ff99ace724c5b73471cc20b17853f11221fcac19793d646cb
``g1125``, revision 2          8f42387b80f4f41efee65e7532a710cbce98728f5cbddc078b6b89841e97eabc
``g1250``, revision 2          9c28a33040994068a0d90d352f3d0e1135d3f701f7bef86e893a472ef244b9b8
``g1125`` compact derivative   80c23ea0c7f07d992a8626598fb3f2d73926c6988def8218da45085c565ec493
============================== ================================================================

The derivative's DEF equals the one of the working build, which was built
twice from the same inputs with the same result. Revision 1's and revision
2's DEFs were also rebuilt by the ECO stages in folders of their own right after
the spare rule moved into ``flow/spare_rule.tcl``, with the same hashes.

The derivative against release 1.4's ``g1125``
-----------------------------------------------

Release 1.4's ``g1125`` layout is the one that revision 2 keeps. Its figures
come from the release run ``release`` and ``ir_sparse`` of ``g1125``, the
derivative's from ``release`` and ``ir_sparse`` of ``build/g1125-compact``.
Utilization before the clock tree is the floorplan check's count of the scan
netlist; after routing it is the region script's count by place.

====================================== ======================== ========================
Figure                                 Derivative               Release 1.4 ``g1125``
====================================== ======================== ========================
die                                    147.042 x 91.80 um,      157.626 x 100.44 um,
                                       13,498.5 um2             15,832.0 um2
core                                   144.882 x 89.64 um       155.466 x 98.28 um
aspect ratio (die)                     1.60                     1.57
lane band, before the tree             57.5% (target 57.5)      46.2% (target 46)
block, before the tree                 56.8%                    45.5%
lane band, routed                      69.9%                    58.1%
block, routed                          63.7%                    50.4%
global route of the routing stage      24.0% of tracks,         20.1% of tracks,
                                       no overflow              no overflow
wire length (sign-off)                 256,363 um               266,627 um
setup, SS                              +53.7 ps                 +62.3 ps
hold, FF                               +8.1 ps                  +9.9 ps
shift setup, SS                        +187.1 ps                +200.7 ps
power, full encode, SS                 44.16 mW                 44.08 mW
power, sparse, SS                      35.36 mW                 35.30 mW
drop, full encode, VDD / VSS           0.99% / 1.18%            0.91% / 1.08%
drop, sparse, VDD / VSS                0.86% / 0.98%            0.81% / 0.89%
SLVT share                             5.06%                    3.56%
cells, synthesized / placed            32,057 / 38,556          32,059 / 37,928
spares                                 39 clusters, 468 cells   none (revision 1 adds
                                                                36 clusters, 432 cells)
====================================== ======================== ========================

The drops are those of the derivative's own feed points, 4 um lower on the
bump array (integration notes, "Compact derivative").

Port registers' clock arrival in ps (mean of early and late, from
``make clock-figures``; the derivative's from its run ``record``, whose DEF is
the release run's):

============== ======= ======================= ======================= ======================= =======================
Interface      Side    SS, release 1.4         SS, derivative          FF, release 1.4         FF, derivative
============== ======= ======================= ======================= ======================= =======================
ingress        inputs  164.5 to 174.7 (10.2)   163.4 to 169.6 (6.2)    106.7 to 112.6 (5.9)    102.2 to 110.3 (8.1)
ingress        outputs 164.5                   169.1                   107.0                   110.3
descriptor     inputs  164.3 to 174.7 (10.4)   158.8 to 169.5 (10.7)   105.8 to 112.0 (6.2)    101.1 to 110.7 (9.6)
descriptor     outputs 173.8                   168.2                   110.9                   107.4
egress         inputs  167.5 to 175.1 (7.6)    163.8 to 171.5 (7.7)    106.6 to 112.5 (5.9)    101.8 to 110.5 (8.7)
egress         outputs 167.5 to 173.8 (6.3)    163.8 to 169.7 (5.9)    106.6 to 112.2 (5.6)    101.8 to 107.7 (5.9)
register port  inputs  117.3 to 118.2 (0.9)    114.9 to 124.4 (9.5)    72.1 to 73.5 (1.3)      73.9 to 82.1 (8.2)
register port  outputs 117.1 to 118.5 (1.4)    115.4 to 116.2 (0.8)    71.9 to 74.1 (2.3)      74.6 to 76.5 (1.9)
core reset     inputs  164.5 to 174.7 (10.2)   166.9 to 171.5 (4.6)    106.9 to 112.5 (5.5)    107.1 to 110.7 (3.6)
============== ======= ======================= ======================= ======================= =======================

Skew is in parentheses. The core clock's flops arrive from 152.5 to 178.3 ps at
SS (skew 25.7 ps, against 16.3) and the register clock's from 114.9 to
124.4 ps (9.5 ps, against 1.4), because the ``cfg_clk`` tree has 10 buffers
against 5 over the narrower core. Every port path meets its budget, and the
views check passes with the derivative's own models.

Floorplans tried
----------------

One: floorplan 1 (run record "Compact derivative: floorplans") met every
target at its first sign-off.

Hand-off views
--------------

``views/g1125-compact/`` is new. The other views are release 1.6's, and the
``rebuilt`` check of every configuration held them to the release clones'
builds.

================================= ========= ==================
File                              Bytes     SHA-256 (first 16)
================================= ========= ==================
``lrc_updater.lef``               134,620   5cffdb395e363ba9
``lrc_updater_fast.lib``          2,231,025 12f4964e6eae97ef
``lrc_updater_slow.lib``          2,155,079 797a33a16e7709d6
``lrc_updater_func.sdc``          416,066   3524dabb3e44c1a4
``lrc_updater_shift.sdc``         416,861   dc0f21e37e6929fc
``lrc_updater_pins.txt``          35,010    9b116b9ff59fe1e9
``lrc_updater_scan_chains.txt``   1,716     844f7d2599a67613
``lrc_updater_scan_order.txt``    324,672   a591bbc173989f7f
================================= ========= ==================

Not run or open
---------------

The deck check draws 36 of the derivative's 150 windows a run. The first run
(``record``) and seeds 1 to 6 (``build/g1125-compact/signoff/drc_seedN``, each clean) drew
106 of them at the release, 70.7% of the die. The count comes from
``make drc-windows`` as of commit 94772a3, whose window script takes a shape
on a window margin's edge within half a database unit; at b343289 the script
stopped on the first run's window 19, whose shapes start exactly on that edge
and read beyond it after floating-point rounding. Seeds 7 to 37, run after the
release on the same layout, brought the count to 137 of 150, all clean; the
run record "Deck-check windows after release 1.7" gives them and the windows
that no run drew on this and release 1.4's layouts. The grid estimate
(``make ir-estimate VARIANT=compact``), a bound with every memory clock edge
charged, exits 1 on the derivative (VSS 3.00%) as it does on release 1.4's
layout (2.96%). The DPU has not accepted the derivative's outline, pin
positions or feed-point alignment.
