Release 1.5
===========

Release 1.5 is commit 1610b84. It adds revision 1 of both speed grades, made
by a functional ECO on release 1.4's taped-out layouts (run record
"Revision 1"): ``STALLS`` saturates, ``REVISION`` at 0x15 reads 1, and 36
spare cell clusters and eight revision cells are placed. Release 1.4's RTL,
scripts and views are unchanged, and ``make signoff`` first builds and signs
off release 1.4's layout of the grade, then applies the ECO and signs off
revision 1. The commit was cloned twice beside the working checkout, once for
each grade, each clone with an empty build folder (a link to an empty folder
under ``/var/cache``), and each was built and judged by one ``make signoff``
with ``THREADS=7``, the two side by side:

==================== ===================== ================== ===========
Grade                Command               Wall time, peak    Exit status
==================== ===================== ================== ===========
``g1125``            ``make signoff``      2,849 s, 5.8 GB    2
``g1250``            ``make signoff        2,895 s, 6.4 GB    2
                     GRADE=g1250``
==================== ===================== ================== ===========

Both exited 2 for one reason: the views check failed on the arcs that
``signoff/pending`` lists, for release 1.4's views and for revision 1's.
Everything else passed in both.

Verdicts
--------

As printed, with ``--release``::

  SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r1: 31 passed; not applicable: antenna, levels, faults

``lock`` passed in all four. Revision 1's ``frozen`` passed 6 of 6 on both
grades, with the 36 spare flip-flops excepted.

First run, at commit 214aa9d
----------------------------

The same two targets were first run from clones of commit 214aa9d in
``/var/cache``, outside the folder of the locked limits, so that ``lock`` was
not applicable there (2,913 s and 2,943 s, exit status 2 for the same views
check arcs)::

  SIGNOFF PASS lrc_updater-g1125: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1125-r1: 30 passed; not applicable: lock, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS lrc_updater-g1250-r1: 30 passed; not applicable: lock, antenna, levels, faults

The landing CI of that commit's record failed: the machine's disk filled
during revision 1's own mutants (``No space left on device`` after 437 s),
since each of the 26 mutants kept its simulator build of about 150 MB. Commit
4f53f79 removes each mutant's build once it is judged (the same 26 verdicts,
6 MB in place of 3.8 GB a grade); ``bash .ci/run`` from a fresh clone of
1610b84 with an empty ``HOME`` then passed in 1,254 s with 2.5 GB of build
folder. 1610b84 differs from 214aa9d only in that script and in
documentation, and the release runs above gave every figure below as the
first run did: the same final DEFs, views, slack, power, drop and frozen
figures.

The other steps of each target, as printed:

========================== ======================================= =======================================
Step                       ``g1125``                               ``g1250``
========================== ======================================= =======================================
base, sparse workload      ``SIGNOFF PARTIAL``, 7 passed;          ``SIGNOFF PARTIAL``, 7 passed;
                           35.298 mW; VDD 0.81%, VSS 0.89%         35.966 mW; VDD 0.61%, VSS 0.92%
base, own checks           ``check_floorplan: 0 failures``,        the same, ``SLVT 6.13%``
                           ``SCAN SHIFT PASS``, ``RESET X PASS``,
                           ``SLVT 3.56%``, abstract 0 differences,
                           moved pin caught
base, views check          ``error: 30 arcs beyond the allowance`` ``error: 16 arcs beyond the allowance``
base, views check cases    each failed with its own message        each failed with its own message
r1, sparse workload        ``SIGNOFF PARTIAL``, 7 passed;          ``SIGNOFF PARTIAL``, 7 passed;
                           35.302 mW; VDD 0.81%, VSS 0.89%         35.971 mW; VDD 0.61%, VSS 0.92%
r1, scan shift             ``SCAN SHIFT PASS`` with the spare      the same
                           prefix (36 left out); exit 1 without
                           it, on the spares alone; cases exit 1
                           and 0
r1, tests                  8 passed on the patched RTL, 8 on the   the same
                           final netlist; all 16 caught on release
                           1.4's RTL and netlist
r1, own mutants            ``0 of 26 mutants survived``            the same
r1, Vt mix, abstract       ``SLVT 3.52%``; ``cmp`` equal to        ``SLVT 6.06%``; the same
                           release 1.4's, 0 differences
r1, views check            ``error: 30 arcs beyond the allowance`` ``error: 12 arcs beyond the allowance``
r1, views check cases      each failed with its own message        each failed with its own message
========================== ======================================= =======================================

The make program reported, in both::

  make[3]: *** [mk/views_check.mk:62: views-check] Error 1
  make[2]: *** [mk/eco_r1.mk:170: r1-views-check] Error 2
  make[1]: *** [mk/eco_r1.mk:89: r1-signoff] Error 1
  make: *** [Makefile:67: signoff] Error 1

Release 1.4 against revision 1
------------------------------

From the four release runs of each grade (slack in ps, power and drop at
SS):

=================================== ================== ================== ================== ==================
Figure                              ``g1125`` 1.4      ``g1125`` r1       ``g1250`` 1.4      ``g1250`` r1
=================================== ================== ================== ================== ==================
power, full encode (at most)        44.08 mW (49.9)    44.09 mW (49.9)    45.64 mW (51.9)    45.65 mW (51.9)
power, sparse update (at most)      35.30 mW (41.1)    35.30 mW (41.1)    35.97 mW (42.5)    35.97 mW (42.5)
setup slack, SS (kept)              +62.3 (25)         +63.4 (25)         +29.4 (18)         +29.6 (18)
hold slack, FF                      +9.9               +9.9               +9.1               +7.3
setup slack, SS, ``shift``          +200.7             +149.2             +117.7             +61.3
drop, full encode, VDD / VSS        0.91% / 1.08%      0.91% / 1.08%      0.72% / 1.09%      0.72% / 1.09%
drop, sparse update, VDD / VSS      0.81% / 0.89%      0.81% / 0.89%      0.61% / 0.92%      0.61% / 0.92%
cells, synthesized                  32,059             32,028             32,579             32,552
cells, placed                       37,928             38,381             38,239             38,692
SLVT share                          3.56%              3.52%              6.13%              6.06%
ingress rate                        99.4%              99.4%              99.4%              99.4%
views check, arcs beyond            30                 30                 16                 12
=================================== ================== ================== ================== ==================

The synthesized counts of revision 1 are the patched RTL's. The shift-mode
setup and ``g1250``'s hold are explained in the run record "Revision 1".

Frozen figures of revision 1, as sign-off's ``frozen`` printed them against
release 1.4's final layout of the grade:

=============== ========= =========
Figure          ``g1125`` ``g1250``
=============== ========= =========
cells_added     449       449
cells_removed   0         0
cells_resized   0         0
cells_moved     0         0
nets_rerouted   122       119
=============== ========= =========

Layouts
-------

Release 1.4's final DEF of each grade is release 1.4's byte for byte
(SHA-256 25fef9f6f8bfb332... for ``g1125`` and 0e806761fe612792... for
``g1250``). Revision 1's final DEF equals the one of the working build's
recording run (9d5d0b1c1c0b104c... and ced79a7085dcde0f...), so the ECO
repeats exactly; its GDS is 7c6c8ba69e7cba11... and ecbc7701739458ad... in the
release runs. The GDS writer stamps each library and structure record with
the time of writing, so the GDS's SHA-256 changes from run to run: against the
working build's, revision 1's GDS of ``g1125`` has the same size (53,670,328
bytes) and differs in 1,984 bytes, all in those date fields.

Views
-----

Sizes in bytes and SHA-256 of the committed views, equal to the built ones
in both clones (``rebuilt`` of each configuration). Release 1.4's views are
unchanged. Revision 1's abstract is release 1.4's file, and the two grades'
abstracts and pin orders are the same files.

``views/g1125``::

  lrc_updater.lef               134869  c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3
  lrc_updater_fast.lib         2165607  2ee48587f741c56a6e5570b47c07115dec8d25cb6b923e02efe1b6c534762628
  lrc_updater_func.sdc          404354  0961302cda61e8abdfc07976183cabee92d57bf78fbfdde7b72dcfc10759a1cb
  lrc_updater_pins.txt           35050  5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314
  lrc_updater_scan_chains.txt     1721  ee96fd62f058ff50d05d0efca9886077ea402b37f495cc4c6dbfb8bd40907fbc
  lrc_updater_scan_order.txt    324631  4e002aca3ccbd6b2626e5c0e3ed37f060f5e248990ac2a47c6d2f67eae203f57
  lrc_updater_shift.sdc         405149  115f7d16e1956a9e2d28049053808b07c481bb9d9178f67ebacc5ed8fb584670
  lrc_updater_slow.lib         2142815  7cf3037ff87da007dc525681c7c0b6b3b8e9c2ded76daa6132b8b59809eeded3

``views/g1250``::

  lrc_updater.lef               134869  c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3
  lrc_updater_fast.lib         2152265  6b9f28e1b861b99a79cdcd317b22383de3809e0b90282f5356b3cb69ff283e5c
  lrc_updater_func.sdc          412898  f56daaf3575c123c0c31b255fff05a2f005f5faddeab622423f054b7207d78ab
  lrc_updater_pins.txt           35050  5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314
  lrc_updater_scan_chains.txt     1731  db9515b89ce470d7ae3e02efed0fb15fd488ae3483faa8cec4faa9caf5b163ff
  lrc_updater_scan_order.txt    324631  0384d2bc94a5073579c20a8b926ce471b80337506f4f6a3ce515231e02d4eb7f
  lrc_updater_shift.sdc         413693  deed8076609fc9820b39f17a87a0355c7bc8371897815fdf11a1dedd65908792
  lrc_updater_slow.lib         2112420  4e12e521dc0650a90ee4d1c5474275e04885e5f7d0235de70f6508fa5818bd04

``views/g1125-r1``::

  lrc_updater.lef               134869  c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3
  lrc_updater_fast.lib         2165743  b5bd5c10b4b3cdbabb04467ad2d0f6747c408a9b66b52bb104f0fe24a85ec826
  lrc_updater_func.sdc          421778  72dc029c3f475afb9e3fcd160d8c50109e5fe0fdc8bab96b2f20a03929c667b3
  lrc_updater_pins.txt           35050  5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314
  lrc_updater_scan_chains.txt     1721  ee96fd62f058ff50d05d0efca9886077ea402b37f495cc4c6dbfb8bd40907fbc
  lrc_updater_scan_order.txt    324631  4e002aca3ccbd6b2626e5c0e3ed37f060f5e248990ac2a47c6d2f67eae203f57
  lrc_updater_shift.sdc         422573  6100256e6a6e76f78aa6d2e60b3636f21f27820f6c10827577d8ffadfc5bd703
  lrc_updater_slow.lib         2142827  197b6238c634c22ca29030aa72d866ba38c7fd5a204ac186ea2bd26a7e049b1f

``views/g1250-r1``::

  lrc_updater.lef               134869  c1eba2ebab148cf9b047a18684da43aa00070af725e85fae3e7a9751aa31d3e3
  lrc_updater_fast.lib         2151643  b943734141067502ce263bb6ff561485520de3ac9586035d8b0d3aad98274369
  lrc_updater_func.sdc          412898  b60907640c1ab3fbfd3a1bfe541c585b7fb9b05dab5b6fd4eafa3228d82adba7
  lrc_updater_pins.txt           35050  5901158a66b35700fca82182f1d864c20f4dcab9fa6c92fa2411a8132bc43314
  lrc_updater_scan_chains.txt     1731  db9515b89ce470d7ae3e02efed0fb15fd488ae3483faa8cec4faa9caf5b163ff
  lrc_updater_scan_order.txt    324631  0384d2bc94a5073579c20a8b926ce471b80337506f4f6a3ce515231e02d4eb7f
  lrc_updater_shift.sdc         413693  d9e89955029ac979429b8329d1f353205e082894179f725e8c70677e74801211
  lrc_updater_slow.lib         2112478  41f9df6342aa086b6fdee3b22d51856927806ecc200303abb408aeb8d66d8465

Not run or open
---------------

The deck check's windows with ECO content were drawn by the recording runs
and seeds in the working build, whose layouts equal the release's (run record
"Revision 1"); 3 of 69 (``g1125``) and 6 of 81 (``g1250``) were not drawn.
The views check fails on the arcs that ``signoff/pending`` lists. The DPU
owner has not accepted the abstract.
