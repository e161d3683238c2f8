Power recovery for release 1.4
==============================

Release 1.3 signs off at 54.32 mW (``g1125``) and 56.42 mW (``g1250``) on the
full-encode workload at SS. Of that, 24.5 mW is the specification's fixed
estimate for the ten memories (2.5 mW a register file, 4.0 mW for the profile
store, 0.5 mW for the dirty state), which sign-off adds to the sum of its
instance table. The rest is what release 1.4 can recover, and this record
breaks it down.

Breakdown of release 1.3
------------------------

Each of the four sign-off runs of release 1.3 was read again with its own
libraries, final database, SS parasitics and activity, and its power was split
by group and by unit::

  make power-breakdown GRADE=g1125 RUN=/var/cache/release_1_3_g1125_build/g1125/signoff/release OUT=build/g1125/power/release
  make power-breakdown GRADE=g1125 RUN=/var/cache/release_1_3_g1125_build/g1125/signoff/ir_sparse OUT=build/g1125/power/ir_sparse
  make power-breakdown GRADE=g1250 RUN=/var/cache/release_1_3_g1250_build/g1250/signoff/release OUT=build/g1250/power/release
  make power-breakdown GRADE=g1250 RUN=/var/cache/release_1_3_g1250_build/g1250/signoff/ir_sparse OUT=build/g1250/power/ir_sparse

The four sessions ran side by side, single-threaded, in about 5 minutes each.
Every instance's power equals the line of sign-off's ``instances.tsv`` within
1 ppm (and 1 pW), and the groups with the fixed estimate add up to ``power_mw`` of
``report.json``. The script stops with exit 1 on a pin without activity, an
activity entry that names no pin, an unparsed line of either file, an
instance missing from the table or from the layout, or a sum more than 0.5%
away. The bad input is kept as a case (``make power-breakdown-case``) that cuts
the dirty-state memory's line from the table and expects::

  error: u_hazard/u_dirty_state/u_macro is not in build/g1125/power/cases/instances.tsv
  power_instance_cut: exit 1

The clock pins' power is the difference between two power passes, with the
outputs of registers and memories zeroed in both and the clock pins zeroed in
one. The outputs are zeroed too, because OpenSTA weights an output's internal
power by the density of its related clock pin, and a zeroed clock pin alone
also took the output's share (0.52 µW of 1.50 µW at one lane flop). Every clock
pin's energy per transition lies within the range of its Liberty tables over
the cell's states and slews. The register clock pins draw 0.43 to 1.03 fJ a
transition, and every memory clock pin draws exactly its table's 1.345 pJ.

Power by group (mW, SS). "Full" is run ``release`` and "sparse" is run
``ir_sparse`` of each grade:

=============================================== ======== ======== ======== ========
Group                                           g1125    g1125    g1250    g1250
                                                full     sparse   full     sparse
=============================================== ======== ======== ======== ========
memory clock, accumulator read (8 ``rclk``)     4.690    1.062    4.933    1.066
memory clock, accumulator write (8 ``wclk``)    6.091    2.769    6.427    2.881
memory clock, dirty state ``clk``               0.660    0.586    0.694    0.571
memory clock, profile store ``clk``             0.029    0.565    0.030    0.593
memory, other pins and outputs                  0.078    0.042    0.081    0.047
clock tree, buffer internal                     1.031    0.984    1.181    1.131
clock tree, clock gate internal                 0.108    0.100    0.121    0.112
clock tree, wire and pin load                   1.986    1.905    2.274    2.191
register clock pins                             6.616    6.475    7.219    7.096
register outputs, internal                      0.957    0.719    0.961    0.732
register data and scan inputs, internal         0.225    0.190    0.231    0.194
register output switching                       0.567    0.382    0.565    0.391
combinational, internal                         2.297    1.163    2.453    1.309
combinational, switching                        2.808    1.514    3.169    1.744
leakage, cells                                  0.394    0.453    0.292    0.322
leakage, memories                               1.289    1.289    1.289    1.289
memory fixed estimate                           24.500   24.500   24.500   24.500
sum of groups                                   54.325   44.698   56.419   46.170
sign-off ``power_mw``                           54.325   44.698   56.419   46.170
=============================================== ======== ======== ======== ========

The groups match ``power_mw`` to 0.0000% in all four runs. The clock tree's
three lines (3.13 mW in run ``release``, ``g1125``) differ from sign-off's
``clock_power_mw`` (3.14 mW) by 0.02 mW, because the groups are not the same.
Here the tree is traced from the clock ports through buffers, inverters and
clock gates, whereas sign-off counts every cell with an output on a clock.

Power by unit (mW, SS), by the instance name's top-level prefix. "Clock tree"
is the top-level clock buffers, whereas the clock gates count with their unit.
"Top level" is the other unnamed cells that repair and the port buffers
inserted. The units stand in the order of run ``release``, ``g1125``. The
first ten are the top ten units of all four runs, though in a different order
in the sparse runs:

===================== ======== ======== ======== ========
Unit                  g1125    g1125    g1250    g1250
                      full     sparse   full     sparse
===================== ======== ======== ======== ========
``u_accumulator``     12.887   5.573    13.500   5.735
``gen_lane[*]``       3.876    3.496    4.052    3.693
clock tree            2.995    2.874    3.429    3.304
``gen_engine[*]``     2.476    0.884    2.592    0.883
top level             2.229    1.832    2.523    2.076
``u_loader``          1.515    2.115    1.664    2.302
``u_hazard``          1.069    0.984    1.130    0.995
``u_egress``          1.044    0.918    1.169    1.020
``u_flush``           0.533    0.441    0.573    0.484
``u_local``           0.518    0.397    0.533    0.418
``u_cfg_regs``        0.323    0.324    0.360    0.365
``u_dispatch``        0.321    0.321    0.357    0.357
``u_cfg_port``        0.023    0.024    0.024    0.024
``u_init``            0.012    0.012    0.011    0.011
``u_core_reset_sync`` 0.002    0.002    0.003    0.003
memory fixed estimate 24.500   24.500   24.500   24.500
sum                   54.325   44.698   56.419   46.170
===================== ======== ======== ======== ========

Memory clock edges over each workload (transitions at the pin, density times
the workload's time), with the share of core cycles whose rising edge reaches
the pin. Each of the eight accumulator macros has the same count in the full
runs. The sparse runs give the range over the eight:

============================ ============== ============== ============== ==============
Pin                          g1125 full     g1125 sparse   g1250 full     g1250 sparse
============================ ============== ============== ============== ==============
workload, core cycles        2349 ns, 2643  1929 ns, 2171  2233 ns, 2792  1837 ns, 2297
accumulator ``rclk``, each   1024, 19.4%    104 to 270,    1024, 18.3%    132 to 270,
                                            2.4 to 6.2%                   2.9 to 5.9%
accumulator ``wclk``, each   1330, 25.2%    410 to 576,    1334, 23.9%    442 to 580,
                                            9.4 to 13.3%                  9.6 to 12.6%
dirty state ``clk``          1152, 21.8%    840, 19.3%     1152, 20.6%    780, 17.0%
profile store ``clk``        50, 0.9%       810, 18.7%     50, 0.9%       810, 17.6%
============================ ============== ============== ============== ==============

Clock gating is the same in all four runs. Behind the 16 lane gates
(``gen_lane[*].u_lane/u_bank_gate``) stand 1,056 registers. The 18 memory
gates drive only the memories' clock pins. The other 5,194 registers on
``core_clk`` and the 85 on ``cfg_clk`` are ungated, 5,279 of the 6,335 in
all.

The clock tree of ``core_clk`` by level from the port (mW, internal and wire),
in run ``release``:

===== ============== ============== ============== ==============
Level g1125 cells    g1125 mW       g1250 cells    g1250 mW
===== ============== ============== ============== ==============
1     1              0.016          1              0.016
2     3              0.051          3              0.054
3     11             0.295          13             0.396
4     230            2.226          385            2.517
5     66             0.514          66             0.565
===== ============== ============== ============== ==============

Level 4 holds the 34 clock gates beside the leaf buffers (196 in ``g1125``,
351 in ``g1250``), and level 5 the 66 buffers behind the gates. The
``cfg_clk`` tree draws less than 0.04 mW in every run.

Causes
~~~~~~

The accumulator's memory clocks are the largest line that the design
controls, at 10.8 mW in run ``release``, ``g1125``, or 20% of the total. Every
edge costs 1.345 pJ whatever the access. In the full workload all eight macros
see the same 512 read and 665 write rising edges, so the read gates and the
write gates of the eight macros open together, on 19% and 25% of the cycles.
In the sparse workload the counts differ by window half, and the line falls to
3.8 mW.

The register clock pins are the second line, at 6.6 mW, and they hardly change
with the workload (6.5 mW sparse), because 5,279 registers are clocked on every
cycle whether they load or hold. By the synthesized names, registers that hold
through an enable mux take 3.0 mW of it in run ``release``, ``g1125``:
``u_loader`` 1.19 mW (1,164 registers), ``u_egress`` 0.86 mW (818),
``u_flush`` 0.29 mW, ``u_dispatch`` 0.25 mW, ``u_cfg_regs`` 0.19 mW and
``u_hazard`` 0.18 mW. Registers that load every cycle take the rest, among them
the 848 ungated lane registers (1.01 mW), the accumulator's 422 (0.43 mW) and
``u_local`` and ``gen_engine[*]`` with 320 each. The 1,056 gated lane registers
draw 1.11 mW, as much per register as the ungated ones, because the lane gates
are open on 99.8% of the cycles in the full workload and on 81.4% in the sparse
one (from the density at the gates' ``GCLK`` in the runs' activity).

The clock tree draws 3.1 mW in run ``release``, ``g1125``, and 3.0 mW in the
sparse run. Its 230 level-4 cells (196 leaf buffers and the 34 gates) take
2.2 mW of it. The leaf buffers toggle on every cycle whether or not their
registers are enabled, since 5,194 of the core registers are ungated and the
gates stand at the same level, not above the leaves. The ``g1250`` tree has
351 leaf buffers and draws 0.45 mW more.

The logic (5.1 mW full, 2.7 mW sparse) follows the data. ``gen_engine[*]``
falls from 2.48 to 0.88 mW in the sparse workload. Leakage is 1.7 mW, 1.29 mW
of it in the memories' Liberty.

Not measured
~~~~~~~~~~~~

The fixed memory estimate (24.5 mW) is a figure of the specification and
cannot be broken down. The switching power of the nets that the clock ports
drive lies outside the instances, in sign-off's sum and in these groups alike.
Only the SS corner was read. The split of register clock power by enable
registers and by registers that load every cycle, and the lane gates' open
share, were counted from the per-instance table and the activity files by
hand, not by the script.

Measures
--------

Results
-------
