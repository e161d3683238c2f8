Sign-off of the final layout
============================

The whole sign-off ran with ``--record`` on the layout that ``make layout``
built from commit a6dd73a, into ``build/signoff/final``. The sparse
partial-update workload was judged for power and IR drop in a second run,
``-D workload=test=sparse --only power,ir``, into ``build/signoff/ir_sparse``.
The verdict lines, as printed::

  signoff 1.6d: lrc_updater (block, asap7); logs in /var/cache/lrc_build/signoff/final
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 37 s
  PASS  grid         7 of 7 items passed, 48 s
  PASS  size         2 of 2 items passed, 54 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  design       14 of 14 items passed, 72 s
  PASS  lvs          7 of 7 items passed, 203 s
  PASS  equiv        6 of 6 items passed, 338 s
  PASS  crossings    8 of 8 items passed, 441 s
  PASS  parasitics   3 of 3 items passed, 563 s
  PASS  electrical   13 of 13 items passed, 564 s
  PASS  slack        48 of 48 items passed, 565 s
  PASS  corners      11 of 11 items passed, 565 s
  PASS  power        4 of 4 items passed, 629 s
  PASS  macros       15 of 15 items passed, 782 s
  PASS  rtl          7 of 7 items passed, 833 s
  PASS  ir           2 of 2 items passed, 866 s
  PASS  routing      5 of 5 items passed, 899 s
  PASS  bench        16 of 16 items passed, 900 s
  PASS  drc          3 of 3 items passed, 1000 s
  PASS  coverage     3 of 3 items passed, 1003 s
  PASS  gatesim      24 of 24 items passed, 1024 s
  PASS  mutants      2 of 2 items passed, 1157 s
  PASS  clocks       16 of 16 items passed, 1461 s
  PASS  exceptions   3 of 3 items passed, 1461 s
  PASS  constrained  19 of 19 items passed, 1461 s
  PASS  sdc          21 of 21 items passed, 1462 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lrc_updater: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed, in part::

  note: the design has 34218 of the 96000 cells planned
  note: mode shift only shifts scan chains, and was not searched
  note: paths that touch fakeram7_64x28, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
  note: the power of fakeregfile_128x64, fakeram7_64x28, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  note: not a full proof: 242 of 20564 compare points rest on 20000 random cycles (gen_engine[0].u_engine.quad_row[0], gen_engine[0].u_engine.quad_row[10], gen_engine[0].u_engine.quad_row[11] and 239 mo
  note: the deck ran on 36 of the die's 176 windows; --seed draws others
  note: 52265 markers lie in 16 rules that stock blocks break too, and are not judged
  note: all: set aside by rule, without proof, and redrawn: 11, 19. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  note: survivor 103 (control): rtl/lrc_cfg_regs.v:86: u_cfg_regs.start inverted as the condition of 'end else if (start) begin', in the logic of u_cfg_regs.store_word

The sparse run::

  PASS  power        4 of 4 items passed, 326 s
  PASS  ir           2 of 2 items passed, 516 s
  drop/VDD 0.65614 % (at most 2), 4.59 mV at clkbuf_leaf_1_core_clk (27.972, 85.59)
  drop/VSS 0.79671 % (at most 2), 5.58 mV at clkbuf_0_u_accumulator_gen_window_1__gen_half_0__gen_part_0__u_ram__002_ (58.59, 96.12)
  total 47.6 mW on the run test=sparse, mode func, corner TT

What the run does not judge: flat timing across a hierarchy (the block has
one level), antennas (the kit has no antenna rules), a frozen start (no ECO
was asked for), and DRC outside the 36 sampled windows of 10 um. The
project's own checks ran on the same layout with ``make own-checks``::

  utilization: lane band 46.0% (3139 um2 of cells in 6825 um2), block 47.7% (5501 um2 in 11540 um2 outside macros)
  check_floorplan: 0 failures
  SCAN SHIFT PASS
  RESET X: 695 core and 155 cfg cycles checked, 7 egress beats, 4 flushes, 0 failures
  VT MIX PASS: SLVT 7.90% of cells, limit 25%

A ``make signoff`` from a clean checkout of commit cc2aad3 (before the last
register-port change) ran the same checks from nothing and ended::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lrc_updater: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
