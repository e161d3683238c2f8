Release 1.3
===========

Release 1.3 is commit 5c5864d. It adds the speed grade ``g1250`` (core clock
800 ps) beside ``g1125``, release 1.2's block. The commit was cloned twice
beside the other checkouts, once for each grade, each clone with an empty
build folder, and each was built and judged by one ``make signoff`` with
``THREADS=7``, the two side by side:

==================== ===================== ================== ===========
Grade                Command               Wall time, peak    Exit status
==================== ===================== ================== ===========
``g1125``            ``make signoff``      2,608 s, 5.4 GB    2
``g1250``            ``make signoff        2,757 s, 5.5 GB    2
                     GRADE=g1250``
==================== ===================== ================== ===========

Each target ran synthesis to GDS, the hand-off extraction and the views, the
whole sign-off with ``--release``, the sparse-workload power and IR run, the
own checks, the views check and its bad inputs. Both exited 2 for one reason:
the views check failed on the reset-to-output arcs that ``signoff/pending``
lists for the grade. Everything else passed in both.

Verdicts
--------

As printed, with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults

In both runs ``lock``, ``rebuilt`` (8 of 8), ``goals`` (3 of 3, among them
``period_ns`` at most 0.8888 and at most 0.8) and ``record`` (17 of 17)
passed. The other steps of each target, as printed:

========================== ======================================= =======================================
Step                       ``g1125``                               ``g1250``
========================== ======================================= =======================================
sparse workload, power, IR ``PASS power``, ``PASS ir``; VDD        ``PASS power``, ``PASS ir``; VDD
                           0.73%, VSS 0.92% at 44.7 mW             0.68%, VSS 0.95% at 46.2 mW
floorplan                  lane band 46.0%, block 47.7%,           lane band 46.6%, block 48.0%,
                           ``check_floorplan: 0 failures``         ``check_floorplan: 0 failures``
scan shift, reset          ``SCAN SHIFT PASS``, ``RESET X PASS``   ``SCAN SHIFT PASS``, ``RESET X PASS``
Vt mix                     ``SLVT 7.90% of cells``                 ``SLVT 4.81% of cells``
abstract against g1125's   0 differences; the moved pin caught     0 differences; the moved pin caught
hand-off SPEF              ``spef compare: PASS`` at SS and FF     ``spef compare: PASS`` at SS and FF
views check                ``error: 5 arcs beyond the allowance``  ``error: 11 arcs beyond the allowance``
views check's bad inputs   each failed with its own message        each failed with its own message
========================== ======================================= =======================================

The make program reported::

  make[1]: *** [mk/views_check.mk:62: views-check] Error 1
  make: *** [Makefile:58: signoff] Error 1

``g1125`` against release 1.2
-----------------------------

``g1125``'s synthesized netlist and final DEF are equal byte for byte to
those of release 1.2's own run (DEF sha256 ``bca2b2ce9f1db4a3...``), and so
are its sign-off figures. The equivalence check (``make equiv`` with
``EQUIV_NETLIST`` set to release 1.2's final netlist) proved that netlist
equal to the ``g1125`` RTL of this release and exited 0; its log excerpt is in
``tools/README.rst``.

Figures by grade
----------------

From the two runs (slack in ps, drop at SS):

=================================== ================== ==================
Figure                              ``g1125``          ``g1250``
=================================== ================== ==================
core clock                          888.8 ps           800 ps
setup slack, SS                     +52.7              +36.0
hold slack, FF                      +8.7               +8.9
reset to ``dsc_ready``, SS          +69.6              +47.4
power, full encode                  54.3 mW, 86.2 mA   56.4 mW, 89.6 mA
drop, full encode, VDD / VSS        0.90% / 1.21%      0.80% / 1.24%
DPU share, VDD / VSS                1.10% / 0.79%      1.20% / 0.76%
power, sparse update                44.7 mW            46.2 mW
drop, sparse update, VDD / VSS      0.73% / 0.92%      0.68% / 0.95%
cells, synthesized                  34,236             34,659
SLVT share                          7.90%              4.81%
ingress rate, latency               99.4%, 5 cycles    99.4%, 5 cycles
views check, arcs beyond            5                  11
=================================== ================== ==================

The synthesized cell counts are sign-off's (``synth_cells``); the synthesis
summary counts 34,246 for ``g1125``.

Views
-----

Sizes in bytes and the first 16 hex digits of their SHA-256, from the two
fresh builds. The committed views of each grade are equal to the built ones
(``rebuilt``, and ``cmp`` of every file). ``g1125``'s views, SPEF and DEF
are those of release 1.2. The two abstracts are the same file.

=================================== ========== ================ ========== ================
File                                g1125      g1125 sha256     g1250      g1250 sha256
                                    bytes                       bytes
=================================== ========== ================ ========== ================
``lrc_updater.lef``                 134,869    c1eba2ebab148cf9 134,869    c1eba2ebab148cf9
``lrc_updater_slow.lib``            2,129,681  7f501bd6a07e8a35 2,101,633  c7b0a8f66d7a98e1
``lrc_updater_fast.lib``            2,145,560  6d828ccba515a3fc 2,164,975  a207008f80fcd00f
``lrc_updater_func.sdc``            423,362    6db3e79deb4ba3e3 425,414    da5e0d1fd7da3f87
``lrc_updater_shift.sdc``           424,157    b6d4460236df8460 426,209    4274b0aeb825270c
``lrc_updater_pins.txt``            35,050     5901158a66b35700 35,050     5901158a66b35700
``lrc_updater_scan_chains.txt``     1,625      4152d478467b1227 1,626      cdff2a601900a0cd
``lrc_updater_scan_order.txt``      313,670    448f22d784e1d345 313,670    6e384fa59e78c630
``lrc_updater.v``                   7,248,857  e72e6b5bca7add80 7,299,733  39cec1203ee0e08b
``lrc_updater.spef``                60,785,008 827bc967e6bb3b53 63,245,696 811db922de2653be
``final.gds``                       54,332,190 630e4ba8b663db86 56,083,506 b25c678e880bcf12
``final.def``                       48,565,045 bca2b2ce9f1db4a3 49,683,209 f1a9aeee55bbb925
=================================== ========== ================ ========== ================

Not done in this release: the DRC windows of ``g1250`` were drawn only by its
release run's own seed, and the DPU top-level owner has not accepted either
grade's abstract.
