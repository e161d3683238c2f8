Power and static drop at the slow corner
========================================

The specification's targets hold at SS, 0.63 V, 100 C, and the 2% static
drop per rail is one of them. Until release 1.0 sign-off judged power and
drop at its default, the typical corner at 0.7 V. The limits now set the power
corner to SS, and both workloads were judged again on the final layout of
release 1.0, whose DEF is equal byte for byte to the one in the working
checkout:

::

  signoff run signoff/lrc_updater.toml -j 8 --only power,ir --record --out build/signoff/ss_full
  signoff run signoff/lrc_updater.toml -j 8 -D workload=test=sparse --only power,ir --record --out build/signoff/ss_sparse

Both passed. The lines of the full-encode run (``ss_full``)::

  PASS  power        4 of 4 items passed, 298 s
  PASS  ir           2 of 2 items passed, 437 s
  drop/VDD 0.90333 % (at most 2), 5.69 mV at u_accumulator/gen_window[0].gen_half[0].gen_part[0].u_ram/_082_ (27.135, 85.59)
  drop/VSS 1.2098 % (at most 2), 7.62 mV at clkbuf_0_u_accumulator_gen_window_0__gen_half_0__gen_part_0__u_ram__001_ (7.29, 95.58)

and of the sparse partial update (``ss_sparse``)::

  PASS  power        4 of 4 items passed, 338 s
  PASS  ir           2 of 2 items passed, 487 s
  drop/VDD 0.73063 % (at most 2), 4.6 mV at clkbuf_leaf_1_core_clk (27.972, 85.59)
  drop/VSS 0.91762 % (at most 2), 5.78 mV at clkbuf_leaf_50_core_clk (5.67, 68.58)

Each run wrote its power to ``runs/signoff.csv``. The sparse run came first,
so the file keeps the full-encode figure of 54.3246 mW, which the whole
sign-off compares with.

Before and after
----------------

The TT figures are those of run ``release`` and of its sparse run.

========================== ============ ============ ============ ============
Figure                     Full, TT     Full, SS     Sparse, TT   Sparse, SS
========================== ============ ============ ============ ============
total power                58.05 mW     54.32 mW     47.65 mW     44.70 mW
memories                   37.34 mW     37.34 mW     30.81 mW     30.81 mW
internal, logic            25.22 mW     22.71 mW     16.86 mW     14.62 mW
switching                  6.99 mW      5.43 mW      4.94 mW      3.83 mW
leakage                    1.34 mW      1.68 mW      1.35 mW      1.74 mW
supply current             82.9 mA      86.2 mA      68.1 mA      70.9 mA
drop, VDD                  0.80%        0.90%        0.66%        0.73%
                           (5.63 mV)    (5.69 mV)    (4.59 mV)    (4.60 mV)
drop, VSS                  1.01%        1.21%        0.80%        0.92%
                           (7.08 mV)    (7.62 mV)    (5.58 mV)    (5.78 mV)
========================== ============ ============ ============ ============

The internal and switching energies of the cells fall with the supply, and
leakage rises by a quarter at 100 C. The memories' share does not move,
because their Liberty is typical-only and the specification's estimates are
fixed figures, so at 0.63 V the same power draws 11% more current. The drop in
millivolts therefore stays within 0.6 mV of the typical figures, and the
percentage rises by the ratio of the supplies and the extra current. The
worst points of the full-encode run are the same cells as at TT. VSS still
binds, with 0.79% of the supply left to the DPU's grid under one instance.

The memories' power is an estimate at both corners. At SS their real energy
per access would be lower than the typical view's, so the current above
overstates theirs.

Grid stage's bound
------------------

The grid stage's estimate (``make ir-estimate``) loads the slow corner's
libraries and now solves at the slow corner's supply, 0.63 V, where it used
0.7 V before. On the placed design of release 1.0, at its uniform activity of
0.2 with every memory clock edge charged, it reads::

  Total power      : 9.75e-02 W
  ir_estimate: VDD 1.73 % (10.9 mV) at u_accumulator\/gen_window\[1\].gen_half\[0\].gen_part\[0\].u_ram\/u_macro (64.4980, 81.7440)
  ir_estimate: VSS 2.97 % (18.7 mV) at u_accumulator\/gen_window\[0\].gen_half\[0\].gen_part\[0\].u_ram\/u_macro (13.3060, 81.3600)
  error: static drop above 2.0 % or not measured

It exits 1, as at 0.7 V (1.40% and 2.40%), because it charges every memory
clock edge as if the clock gates were always open. It stays a bound on the
grid and not a sign-off figure.

What was not run
----------------

Only the power and ir groups ran here. The whole sign-off at the release bars
judges the same layout again in the release that follows.
