Sign-off of the final layout
============================

The whole sign-off ran on the layout built by ``make layout`` from commit
2f1a963 (RTL at freeze, with the memory clock gates) and the bench and
configuration of commit a1d142f, with ``--record``, into
``build/signoff/final``. The sparse partial-update workload was judged for
power and IR drop in a second run, ``-D workload=test=sparse --only
power,ir``, into ``build/signoff/ir_sparse``. The verdict lines, as printed::

  signoff 1.6d: lrc_updater (block, asap7); logs in /var/cache/lrc_build/signoff/final
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  lvs          7 of 7 items passed, 208 s
  PASS  parasitics   3 of 3 items passed, 266 s
  PASS  electrical   13 of 13 items passed, 266 s
  PASS  slack        48 of 48 items passed, 268 s
  PASS  corners      11 of 11 items passed, 268 s
  PASS  crossings    7 of 7 items passed, 318 s
  PASS  equiv        6 of 6 items passed, 412 s
  PASS  rtl          7 of 7 items passed, 617 s
  PASS  macros       15 of 15 items passed, 691 s
  PASS  coverage     3 of 3 items passed, 698 s
  PASS  bench        16 of 16 items passed, 698 s
  PASS  clocks       16 of 16 items passed, 720 s
  PASS  constrained  19 of 19 items passed, 720 s
  PASS  exceptions   3 of 3 items passed, 720 s
  PASS  sdc          21 of 21 items passed, 722 s
  PASS  routing      5 of 5 items passed, 757 s
  PASS  power        4 of 4 items passed, 776 s
  PASS  ir           2 of 2 items passed, 860 s
  PASS  gatesim      24 of 24 items passed, 955 s
  PASS  drc          3 of 3 items passed, 958 s
  PASS  mutants      2 of 2 items passed, 1018 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_updater: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed, in part::

  note: the design has 33981 of the 96000 cells planned
  note: paths that touch fakeram7_64x28, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
  note: mode shift only shifts scan chains, and was not searched
  note: not a full proof: 244 of 20546 compare points rest on 20000 random cycles (gen_engine[0].u_engine.quad_row[0], gen_engine[0].u_engine.quad_row[10], gen_engine[0].u_engine.quad_row[11] and 241 
  note: the power of fakeregfile_128x64, fakeram7_64x28, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  note: the deck ran on 36 of the die's 176 windows; --seed draws others
  note: 51078 markers lie in 16 rules that stock blocks break too, and are not judged
  note: all: set aside by rule, without proof, and redrawn: 11, 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The sparse run::

  PASS  power        4 of 4 items passed, 274 s
  PASS  ir           2 of 2 items passed, 392 s
  drop/VDD 0.651 % (at most 2), 4.56 mV at clkbuf_leaf_1_core_clk (27.972, 86.67)
  drop/VSS 0.80271 % (at most 2), 5.62 mV at clkbuf_leaf_0_gen_lane_1__u_lane__067_ (11.394, 2.7)
  total 46.81 mW on the run test=sparse, mode func, corner TT

What the run does not judge: flat timing across a hierarchy (the block has
one level), antennas (the kit has no antenna rules), a frozen start (no ECO
was asked for), and DRC outside the 36 sampled windows of 10 um. The
project's own checks ran on the same layout with ``make own-checks``::

  utilization: lane band 46.0% (3141 um2 of cells in 6825 um2), block 47.7% (5508 um2 in 11540 um2 outside macros)
  scan: chain lengths 416 416 416 417 416 416 416 417 416 416 416 417 416 416 417 81
  check_floorplan: 0 failures
  SCAN SHIFT PASS
  RESET X PASS
  VT MIX PASS: SLVT 3.02% of cells, limit 25%
