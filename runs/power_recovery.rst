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

Release 1.4 takes four measures, in the order of the plan. Each answers a line
of the breakdown above (run ``release``, ``g1125``, unless another run is
named). The RTL of the first two reached main with merge 385b1a7: the skipped
reads in f9602ed, with the pipeline model in 7feee65, and the gates in
add8c1b, de139ef, b65d4a0, d25b0b3 and e38136b, with the specification's
"Clock gating" section in 8d35b18. The layout steps are 4a83294 and 9c2519a.

**Skipped accumulator reads.** The line is "memory clock, accumulator read",
4.690 mW (4.933 mW in ``g1250``). Every beat opened the read clocks of its
half's two macros, at 1.345 pJ an edge, even when the merge would not use the
read. Stage 1 now sets ``stage2_skip`` for a valid beat with a forward ahead
(stage 2 or 3 holds the same window and offset) or a row known clean. The read
enable of a half is ``stage2_valid`` and not ``stage2_skip``, or the flush
engine's read. "Known clean" comes only from registered state, the block
summary and the current-block register in ``lrc_hazard``. The dirty-state
memory is never read for it, so the gate's enable comes from flip-flops and no
port reaches it. A gated macro keeps the output of its last clocked read. In
review row P4 a skipped beat after a flush merged the last flushed row into
row 0. The merge's base is therefore zero for a skipped beat that no forward
covers (``stage3_take_read`` is clear when ``stage2_skip`` is set). An
assertion in ``rtl/lrc_accumulator.sv`` (line 288) requires that whenever the
merge takes the read data, its half's read clock was opened for the beat's own
row. The specification requires it in every bench run. In the Verilator
builds of this record (``make skip-count`` and ``make bench-power``) it is
compiled in, and it stops the run if it fails.

**Clock gates on wide banks that hold their value.** The line is "register
clock pins", 6.616 mW, which barely moved in the sparse run (6.475 mW). 5,279
of 6,335 registers were clocked on every cycle, and the lane gates in front
of the other 1,056 were open on 99.8% of the cycles. Release 1.4 clocks each
bank that holds its value for many cycles through an ``lrc_icg``. That makes
84 register gates over 5,519 flip-flops (table in Results). The stage 0 gates
of the lanes now open only when ``ing_tready`` is set for the next cycle or the
new entry must move to the old one. The rules of review rows P1 to P3 are
kept:

- P1: in the flush engine and egress only data banks are gated, and counts,
  credits, pointers and valid flags keep the ungated clock.
- P2: a gate stands only on a bank without a reset or whose enable includes
  the synchronized reset (for example ``!reset_n | start | data_done`` in
  ``lrc_cfg_regs``).
- P3: every enable is formed from registers. The descriptor entries open on
  ``(count != DEPTH) & (write_pointer == SLOT)``, never on ``dsc_valid``.

**The clock tree.** The lines are "clock tree, wire and pin load" (1.986 mW)
and "clock tree, buffer internal" (1.031 mW). The 196 leaf buffers (351 in ``g1250``)
toggled on every cycle because the 34 gates stood beside them at level 4 and
not above them. With 102 gates in the branches, the tree builder now puts most leaf
buffers behind a gate. ``flow/cts.tcl`` (4a83294) builds the core clock's tree
of SLVT buffers (``BUFx4`` to ``BUFx16f``, ``_75t_SL``, and the memories' own
clock buffers) in place of release 1.3's LVT buffers. The aim is that the
tree, with the gates in its branches, reaches the registers no later than
release 1.3's did, since the DPU times the ports against that insertion delay.
``cfg_clk`` has no gates, so its tree buffers are swapped back to LVT after
the tree is built.

**Sizing and threshold voltage.** The line is "leakage, cells", 0.394 mW
(0.292 mW in ``g1250``, 0.453 and 0.322 mW sparse). A swap to a higher
threshold saves leakage, so that line is an upper bound of the swap's
leakage saving: 0.7% of ``power_mw`` (0.5% in ``g1250``). Its effect on
internal power was not measured. Commit 4a83294 added a recovery step to
``flow/route.tcl``, after the repairs on global routes. It ran
``repair_timing -recover_power 100`` at the grade's setup margin (the kept
slack ``setup_kept`` plus 5 ps: 30 ps ``g1125``, 23 ps ``g1250``), with the
cells between a port and its first or last register held ``dont_touch``
because their arcs reach the DPU. A hold repair followed. The same commit made the repairs after the tree aim at
the grade's kept setup slack (25 ps ``g1125``, 18 ps ``g1250``) plus a margin,
in place of a fixed margin. Commit 9c2519a
removed the step again: at the kept margin the recovery changed no cell, and
the hold repair after it added 708 buffers (the commit does not name the
grade). The 1.4 layouts have no recovery step, and their threshold mix is
what the repairs left.

Results
-------

The four sign-off runs of commit dea1fe1 were read in the same way as release
1.3's, two at a time, beside other work's DRC runs on the machine. Each took
about 2 minutes (122 and 127 s for ``g1250``)::

  make power-breakdown GRADE=g1125 RUN=build/g1125/signoff/release OUT=build/g1125/power/release
  make power-breakdown GRADE=g1125 RUN=build/g1125/signoff/ir_sparse OUT=build/g1125/power/ir_sparse
  make power-breakdown GRADE=g1250 RUN=build/g1250/signoff/release OUT=build/g1250/power/release
  make power-breakdown GRADE=g1250 RUN=build/g1250/signoff/ir_sparse OUT=build/g1250/power/ir_sparse

All four exited 0. The groups match ``power_mw`` to 0.0000%, and no clock pin
lies outside its Liberty range. Every repository file that a run names among
its inputs (36 in a ``release`` run, 27 in an ``ir_sparse`` run) has the
SHA-256 of the file at dea1fe1. Below, "1.4 full" is run ``release`` and "1.4
sparse" is run ``ir_sparse`` of the grade, in ``build/GRADE/signoff/``. "1.3"
columns repeat the breakdown of release 1.3 above.

Total power (mW, SS), against the goals of the grade's configuration:

=============== ======== ======== ================ ======= ====================
Grade, workload 1.3      1.4      change           goal    without the 24.5 mW
                                                           estimate, 1.3 to 1.4
=============== ======== ======== ================ ======= ====================
g1125 full      54.325   44.081   -10.244, -18.9%  49.9    29.825 to 19.581,
                                                           -34.3%
g1125 sparse    44.698   35.298   -9.400, -21.0%   41.1    20.198 to 10.798,
                                                           -46.5%
g1250 full      56.419   45.643   -10.776, -19.1%  51.9    31.919 to 21.143,
                                                           -33.8%
g1250 sparse    46.170   35.966   -10.204, -22.1%  42.5    21.670 to 11.466,
                                                           -47.1%
=============== ======== ======== ================ ======= ====================

Both ``release`` runs end ``SIGNOFF PASS`` with the power goal among their
four goals. In both ``ir_sparse`` runs the power goal passes (35.298 of at most
41.1, 35.966 of at most 42.5). The first sparse runs did not time the layout,
so the grade's period goal had no figure and their verdict was ``FAIL``. The
sparse run of ``make signoff`` now includes ``slack``. Run again that way on
the same layouts, at commit d20c91c, each ended ``SIGNOFF PARTIAL`` with all
four goals passing and the same power to the last digit.

Power by group, ``g1125`` (mW, SS):

============================================ ======== ======== ======= ======== ======== =======
Group                                        1.3      1.4      change  1.3      1.4      change
                                             full     full             sparse   sparse
============================================ ======== ======== ======= ======== ======== =======
memory clock, accumulator read (8 ``rclk``)  4.690    2.345    -2.345  1.062    0.650    -0.412
memory clock, accumulator write (8 ``wclk``) 6.091    6.091    0.000   2.769    2.769    0.000
memory clock, dirty state ``clk``            0.660    0.660    0.000   0.586    0.586    0.000
memory clock, profile store ``clk``          0.029    0.029    0.000   0.565    0.565    0.000
memory, other pins and outputs               0.078    0.073    -0.005  0.042    0.049    +0.007
clock tree, buffer internal                  1.031    0.899    -0.132  0.984    0.704    -0.280
clock tree, clock gate internal              0.108    0.177    +0.069  0.100    0.140    +0.040
clock tree, wire and pin load                1.986    1.033    -0.953  1.905    0.768    -1.137
register clock pins                          6.616    2.138    -4.478  6.475    1.387    -5.088
register outputs, internal                   0.957    0.423    -0.534  0.719    0.134    -0.585
register data and scan inputs, internal      0.225    0.255    +0.030  0.190    0.197    +0.007
register output switching                    0.567    0.313    -0.254  0.382    0.087    -0.295
combinational, internal                      2.297    1.678    -0.619  1.163    0.658    -0.505
combinational, switching                     2.808    1.885    -0.923  1.514    0.487    -1.027
leakage, cells                               0.394    0.293    -0.101  0.453    0.330    -0.123
leakage, memories                            1.289    1.289    0.000   1.289    1.289    0.000
memory fixed estimate                        24.500   24.500   0.000   24.500   24.500   0.000
sum of groups                                54.325   44.081   -10.244 44.698   35.298   -9.400
sign-off ``power_mw``                        54.325   44.081   -10.244 44.698   35.298   -9.400
============================================ ======== ======== ======= ======== ======== =======

Power by group, ``g1250`` (mW, SS):

============================================ ======== ======== ======= ======== ======== =======
Group                                        1.3      1.4      change  1.3      1.4      change
                                             full     full             sparse   sparse
============================================ ======== ======== ======= ======== ======== =======
memory clock, accumulator read (8 ``rclk``)  4.933    2.467    -2.466  1.066    0.627    -0.439
memory clock, accumulator write (8 ``wclk``) 6.427    6.427    0.000   2.881    2.881    0.000
memory clock, dirty state ``clk``            0.694    0.694    0.000   0.571    0.571    0.000
memory clock, profile store ``clk``          0.030    0.030    0.000   0.593    0.593    0.000
memory, other pins and outputs               0.081    0.078    -0.003  0.047    0.050    +0.003
clock tree, buffer internal                  1.181    0.983    -0.198  1.131    0.757    -0.374
clock tree, clock gate internal              0.121    0.195    +0.074  0.112    0.156    +0.044
clock tree, wire and pin load                2.274    1.142    -1.132  2.191    0.851    -1.340
register clock pins                          7.219    2.324    -4.895  7.096    1.499    -5.597
register outputs, internal                   0.961    0.464    -0.497  0.732    0.140    -0.592
register data and scan inputs, internal      0.231    0.283    +0.052  0.194    0.217    +0.023
register output switching                    0.565    0.343    -0.222  0.391    0.095    -0.296
combinational, internal                      2.453    1.930    -0.523  1.309    0.731    -0.578
combinational, switching                     3.169    2.081    -1.088  1.744    0.537    -1.207
leakage, cells                               0.292    0.414    +0.122  0.322    0.472    +0.150
leakage, memories                            1.289    1.289    0.000   1.289    1.289    0.000
memory fixed estimate                        24.500   24.500   0.000   24.500   24.500   0.000
sum of groups                                56.419   45.643   -10.776 46.170   35.966   -10.204
sign-off ``power_mw``                        56.419   45.643   -10.776 46.170   35.966   -10.204
============================================ ======== ======== ======= ======== ======== =======

The measures were built together, so these groups are the only split of the
saving. Each line is set against the measure that acts on it, but no measure
was measured alone.

**Read clocks.** The read clocks' line halves in the full runs (2.345 mW
``g1125``, 2.467 mW ``g1250``). Each macro's ``rclk`` sees 256 rising edges
in place of 512: every beat skips (below), so what is left is the flush
engine's reads. The line falls by 39% in run ``ir_sparse``, ``g1125`` and by
41% in ``g1250``. ``make skip-count`` counts the stage 2 beats that skip their
read, on the locked bench's ``workload`` and ``sparse`` runs (the workloads
of the two sign-off runs) at the grade's period. Both runs of both grades
ended ``BENCH PASS``:

======== ================================ ============================ =============================
Grade    ``test=workload`` (full encode)  ``test=sparse``              layouts' ``rclk`` rising
                                                                       edges, 8 macros, 1.3 to 1.4
======== ================================ ============================ =============================
g1125    1,024 of 1,024 beats, 100.0%     148 of 193 beats, 76.7%      full 4,096 to 2,048;
                                                                       sparse about 762 to 466
g1250    1,024 of 1,024 beats, 100.0%     150 of 185 beats, 81.1%      full 4,096 to 2,048;
                                                                       sparse about 728 to 428
======== ================================ ============================ =============================

A skipped beat saves one edge on each of its half's two macros, so the
layouts' edges fall by twice the skipped beats: 2,048 = 2 x 1,024 in the full
runs, 296 = 2 x 148 (``g1125``) and 300 = 2 x 150 (``g1250``) in the sparse
runs. The 1.4 edges are summed from the breakdowns' edge tables. Release 1.3's
sparse sums are worked back from its line (mW times the workload's time over
1.345 pJ), hence "about". In the sparse runs each macro's ``rclk`` now opens
on 1.4 to 3.6% of the cycles (``g1125``; 1.5 to 3.7% ``g1250``), against 2.4
to 6.2% (2.9 to 5.9%) in release 1.3. The write, dirty-state and
profile-store clocks have release 1.3's edge counts and lines in all four
runs.

**Register clock pins.** This line falls by 4.48 mW in run ``release``,
``g1125`` (4.90 mW ``g1250``) and by 5.09 mW (5.60 mW) sparse. In run
``release``, ``g1125``, 5,519 gated flip-flops draw 1.368 mW of the 2.138 mW,
734 ungated flip-flops on ``core_clk`` 0.750 mW and 85 on ``cfg_clk``
0.020 mW. In run ``ir_sparse`` the gated ones fall to 0.601 mW while the
ungated 734 draw 0.766 mW, the larger part of the line. Other lines fell as
well: register outputs (0.957 to 0.423 mW) and the logic (5.105 to 3.563 mW
full, 2.677 to 1.145 mW sparse). The breakdown cannot say how much of the
logic's fall is owed to the gated banks.

**Clock tree.** The three tree lines fall from 3.125 to 2.109 mW (run
``release``, ``g1125``) and from 2.989 to 1.612 mW sparse. In ``g1250`` they
fall from 3.576 to 2.320 and from 3.434 to 1.764 mW. The gates' own line
rises (0.108 to 0.177 mW). There are 102 gates in place of 34, and the layout
resized most of them from synthesis's ``ICGx1_ASAP7_75t_L`` (up to
``ICGx8DC``) and put 40 on SLVT (50 in ``g1250``). In run ``release``,
``g1125``, 266 of the 350 core clock buffers stand behind a gate and draw
0.787 mW (0.364 mW sparse). The other 84 draw 1.054 mW in both workloads. In ``g1250`` the split is 253 buffers at 0.836 mW
(0.356 mW sparse) and 67 at 1.200 mW.

The ``core_clk`` tree by level from the port, run ``release`` (cells, of
which clock gates, and mW of internal and wire power). Release 1.3's columns
repeat the table above:

===== ================ ================ ================ ================
Level g1125 1.3        g1125 1.4        g1250 1.3        g1250 1.4
===== ================ ================ ================ ================
1     1, 0.016         1, 0.022         1, 0.016         1, 0.024
2     3, 0.051         4, 0.093         3, 0.054         4, 0.103
3     11, 0.295        34 (17), 0.330   13, 0.396        30 (15), 0.372
4     230 (34), 2.226  89 (62), 0.405   385 (34), 2.517  96 (65), 0.458
5     66, 0.514        324 (23), 1.242  66, 0.565        291 (22), 1.347
===== ================ ================ ================ ================

**Leakage and threshold voltage.** Cell leakage follows the SLVT share. It
falls from 0.394 to 0.293 mW in ``g1125`` (SLVT 7.90% to 3.56% of cells) and
rises from 0.292 to 0.414 mW in ``g1250`` (4.81% to 6.13%), in run
``release``. The SLVT cells leak 0.197 mW in ``g1125`` and 0.303 mW in
``g1250``. Of that, the SLVT core tree (350 and 320 buffers, 40 and 50 gates)
takes 0.126 and 0.125 mW. So a swap of every SLVT cell of the 1.4 layouts
could now save at most 0.20 or 0.30 mW of leakage. No swap was made.

Power by unit, ``g1125`` (mW, SS). "Clock tree" is the top-level clock
buffers; the clock gates count with their unit:

===================== ======== ======== ======= ======== ======== =======
Unit                  1.3      1.4      change  1.3      1.4      change
                      full     full             sparse   sparse
===================== ======== ======== ======= ======== ======== =======
``u_accumulator``     12.887   10.410   -2.477  5.573    5.067    -0.506
``gen_lane[*]``       3.876    1.458    -2.418  3.496    0.684    -2.812
clock tree            2.995    1.964    -1.031  2.874    1.552    -1.322
``gen_engine[*]``     2.476    1.816    -0.660  0.884    0.198    -0.686
top level             2.229    1.438    -0.791  1.832    0.904    -0.928
``u_loader``          1.515    0.231    -1.284  2.115    0.932    -1.183
``u_hazard``          1.069    1.000    -0.069  0.984    0.913    -0.071
``u_egress``          1.044    0.366    -0.678  0.918    0.109    -0.809
``u_flush``           0.533    0.348    -0.185  0.441    0.124    -0.317
``u_local``           0.518    0.275    -0.243  0.397    0.050    -0.347
``u_cfg_regs``        0.323    0.064    -0.259  0.324    0.064    -0.260
``u_dispatch``        0.321    0.178    -0.143  0.321    0.167    -0.154
``u_cfg_port``        0.023    0.022    -0.001  0.024    0.022    -0.002
``u_init``            0.012    0.010    -0.002  0.012    0.010    -0.002
``u_core_reset_sync`` 0.002    0.002    0.000   0.002    0.002    0.000
memory fixed estimate 24.500   24.500   0.000   24.500   24.500   0.000
sum                   54.325   44.081   -10.244 44.698   35.298   -9.400
===================== ======== ======== ======= ======== ======== =======

Power by unit, ``g1250`` (mW, SS):

===================== ======== ======== ======= ======== ======== =======
Unit                  1.3      1.4      change  1.3      1.4      change
                      full     full             sparse   sparse
===================== ======== ======== ======= ======== ======== =======
``u_accumulator``     13.500   10.954   -2.546  5.735    5.219    -0.516
``gen_lane[*]``       4.052    1.593    -2.459  3.693    0.749    -2.944
clock tree            3.429    2.158    -1.271  3.304    1.688    -1.616
``gen_engine[*]``     2.592    2.155    -0.437  0.883    0.247    -0.636
top level             2.523    1.626    -0.897  2.076    1.073    -1.003
``u_loader``          1.664    0.241    -1.423  2.302    0.981    -1.321
``u_hazard``          1.130    1.056    -0.074  0.995    0.918    -0.077
``u_egress``          1.169    0.398    -0.771  1.020    0.114    -0.906
``u_flush``           0.573    0.364    -0.209  0.484    0.128    -0.356
``u_local``           0.533    0.288    -0.245  0.418    0.052    -0.366
``u_cfg_regs``        0.360    0.074    -0.286  0.365    0.073    -0.292
``u_dispatch``        0.357    0.201    -0.156  0.357    0.188    -0.169
``u_cfg_port``        0.024    0.022    -0.002  0.024    0.022    -0.002
``u_init``            0.011    0.012    +0.001  0.011    0.012    +0.001
``u_core_reset_sync`` 0.003    0.002    -0.001  0.003    0.002    -0.001
memory fixed estimate 24.500   24.500   0.000   24.500   24.500   0.000
sum                   56.419   45.643   -10.776 46.170   35.966   -10.204
===================== ======== ======== ======= ======== ======== =======

Clock gates by kind
~~~~~~~~~~~~~~~~~~~

There is one row per ``lrc_icg`` instance in ``rtl/``, with the bank of the
specification's "Clock gating" table. Both grades have the same counts. The
gates and flip-flops come from synthesis, ``build/GRADE/synth/reports``:
``summary.txt`` gives ``clock_gates 102`` and ``flops 6338``, and
``registers.tsv`` names the gate in front of each flip-flop. The layouts'
instance tables (``build/GRADE/power/release``) give the same counts. "Open"
is the share of core cycles with a clock edge behind the gate, averaged over
its flip-flops (memory pins for the memory gates), in run ``release`` (full)
and ``ir_sparse`` (sparse) of each grade:

============================================ ======================================== ===== ===== ====== ====== ====== ======
Gate                                         Bank                                     Gates Flops g1125  g1125  g1250  g1250
                                                                                                  full   sparse full   sparse
                                                                                                  open % open % open % open %
============================================ ======================================== ===== ===== ====== ====== ====== ======
``gen_lane[*].u_lane/u_bank_gate``           lane stage 0 entries                     16    1,056 38.7   8.9    36.7   8.1
``gen_lane[*].u_lane/u_stage_gate``          lane stage 1 delta, mask, coefficients,  16    848   38.9   27.5   36.9   25.1
                                             group map
``gen_engine[*].u_engine/u_quad_gate``       engine quad rows                         4     256   38.7   8.9    36.7   8.1
``gen_engine[*].u_engine/u_root_gate``       engine root                              4     64    38.7   8.9    36.7   8.1
``u_local/u_quad_gate``                      local group quad rows                    1     256   38.7   8.9    36.7   8.1
``u_local/u_root_gate``                      local group root                         1     64    38.7   8.9    36.7   8.1
``u_hazard/u_entry_gate``                    write-back queue entries                 1     68    9.7    8.5    9.2    7.6
``u_loader/gen_row[*].u_set0_gate``          coefficient rows, set 0                  4     512   0.1    1.8    0.1    1.7
``u_loader/gen_row[*].u_set1_gate``          coefficient rows, set 1                  4     512   0.1    1.8    0.1    1.7
``u_loader/u_map0_gate``, ``u_map1_gate``    map word, each set                       2     108   0.1    1.8    0.1    1.7
``u_loader/u_bus_gate``                      profile bus register                     1     134   0.8    18.4   0.7    17.4
``u_dispatch/gen_entry[*].u_entry_gate``     descriptor entries                       4     108   22.6   19.2   22.7   19.8
``u_dispatch/u_current_gate``                current update                           1     36    39.0   27.6   36.9   25.1
``u_dispatch/u_pending_gate``                pending updates                          1     72    29.4   30.7   27.8   26.4
``u_flush/u_held_gate``                      flush held row and label                 1     160   38.7   8.7    36.7   7.8
``u_flush/u_tag0_gate``, ``u_tag1_gate``     flush row tags, read address             2     75    38.7   8.7    36.7   7.8
``u_flush/u_word_gate``                      flush word buffer                        1     74    38.8   15.4   36.8   13.8
``u_flush/u_fetch_gate``                     flush fetch buffer                       1     27    43.6   16.3   41.3   15.1
``u_flush/u_queue_gate``                     flush queue entries                      1     12    0.3    0.6    0.3    0.6
``u_egress/gen_entry[*].u_entry_gate``       egress ring entries                      4     644   9.7    2.2    9.2    2.0
``u_egress/u_port_gate``                     egress port slices                       1     160   38.7   11.6   36.7   10.2
``u_cfg_regs/u_register_gate``               profile address, word parts, register    1     168   2.2    2.7    2.1    2.6
                                             read data
``u_cfg_regs/.../u_byte_gate``               statistics counters, by byte             12    105   8.9    5.8    8.5    5.4
register gates                                                                        84    5,519
``u_accumulator/.../u_read_gate``            accumulator read clocks (``rclk``)       8     0     9.7    2.7    9.2    2.4
``u_accumulator/.../u_write_gate``           accumulator write clocks (``wclk``)      8     0     25.2   11.4   23.9   10.7
``u_hazard/u_dirty_state/u_clock_gate``      dirty-state memory clock                 1     0     21.8   19.3   20.6   17.0
``u_loader/u_profile_store/u_clock_gate``    profile store clock                      1     0     0.9    18.7   0.9    17.6
all gates                                                                             102   5,519
ungated, ``core_clk``                                                                       734   100    100    100    100
ungated, ``cfg_clk``                                                                        85
============================================ ======================================== ===== ===== ====== ====== ====== ======

Release 1.3 had 34 gates: the 16 lane stage 0 gates over 1,056 flip-flops,
and the 18 memory gates. The lane stage 0 gates are now open on 38.7% of the
cycles of run ``release``, ``g1125`` (99.8% in release 1.3) and on 8.9% of
run ``ir_sparse`` (81.4%). The counter gates' names are shortened:
``u_cfg_regs/gen_counter[*].gen_byte[*].u_byte_gate``, and the accumulator's
``u_accumulator/gen_window[*].gen_half[*].gen_part[*].u_ram/u_read_gate`` and
``u_write_gate``.

Layout figures
~~~~~~~~~~~~~~

From ``report.json`` of each grade's run ``release`` (synthesized and placed
cells, slack, area), ``build/GRADE/verify/vt_mix.rpt`` (SLVT share of the
final DEF that both runs read; its SHA-256 equals the runs' input) and
``build/GRADE/synth/reports/summary.txt`` (gates, flops). Release 1.3's
figures are from its record (``runs/release_1_3.rst``), the README and
``runs/signoff.csv`` as of 5c5864d:

==================================== ============ ============ ============ ============
Figure                               g1125 1.3    g1125 1.4    g1250 1.3    g1250 1.4
==================================== ============ ============ ============ ============
cells, synthesized (``synth_cells``) 34,236       32,059       34,659       32,579
cells, placed (``placed_cells``)     39,942       37,928       40,325       38,239
cell area, um2                       6,042.94     5,819.62     6,100.05     5,880.80
clock gates, flops behind them       34, 1,056    102, 5,519   34, 1,056    102, 5,519
SLVT share of cells                  7.90%        3.56%        4.81%        6.13%
                                                  (1,351)                   (2,343)
setup slack, SS, ps                  +52.7        +62.3        +36.0        +29.4
descriptor input setup, SS, ps       +53.1        +62.3        +38.2        +29.4
hold slack, FF, ps                   +8.7         +9.9         +8.9         +9.1
reset to ``dsc_ready``, SS, ps       +69.6        +118.2       +47.4        +50.6
static drop, full, VDD / VSS         0.90 / 1.21% 0.91 / 1.08% 0.80 / 1.24% 0.72 / 1.09%
static drop, sparse, VDD / VSS       0.73 / 0.92% 0.81 / 0.89% 0.68 / 0.95% 0.61 / 0.92%
==================================== ============ ============ ============ ============

In 1.4 the worst setup path of both grades is a descriptor input:
``dsc_valid`` to ``u_dispatch/dsc_ready_reg`` (``g1125``) and to
``u_dispatch/count[2]`` (``g1250``). Release 1.3's descriptor figures are
from ``runs/signoff_release.rst`` and ``runs/speed_grade_closure.rst``. In
``g1250`` the path has 8.8 ps less than in release 1.3, and still more than
the layout's kept 18 ps. The drop figures come from the ``ir`` step of each
run (1.4) and from the README (1.3).

Failed or not checked
~~~~~~~~~~~~~~~~~~~~~

- ``flow/cts.tcl`` aims to have the SLVT core tree reach the registers no
  later than release 1.3's tree. The models say this holds only for
  ``g1125`` at SS. ``make views-compare`` was run for each grade, setting the
  built models against 5c5864d's (``build/GRADE/views_compare/slow.txt`` and
  ``fast.txt``). In ``g1125`` the ``core_clk`` tree's greatest and least
  paths are 176.8 and 138.6 ps at SS (183.4 and 142.9 in 1.3), and 121.1 and
  93.6 ps at FF (119.9 and 88.4). In ``g1250`` they are 197.8 and 134.6 ps at
  SS (186.4 and 144.9), and 147.6 and 90.7 ps at FF (122.1 and 88.1), so the
  greatest path is 11.3 ps later at SS and 25.5 ps later at FF. The
  ``cfg_clk`` tree is on LVT, but its paths are 22 to 26 ps (``g1125``) and
  36 to 43 ps (``g1250``) shorter at SS than in 1.3, so it does not keep
  release 1.3's insertion delay either.
- Review row P3 names the models' descriptor arcs against 1.3's. In
  ``g1250``'s slow model the descriptor input setup arc rises from 108.4 to
  128.4 ps (+20.0). In ``g1125``'s it falls by 3.0 ps. The descriptor input
  slack of ``g1250`` is 8.8 ps below release 1.3's. Neither was traced to a
  cause.
- ``g1125``'s static VDD drop did not fall with its power. It is 0.91% full
  (0.90% in 1.3) and 0.81% sparse (0.73%), worst at the SLVT leaf buffer
  ``clkbuf_leaf_46_core_clk`` in both runs. This was not looked into.
- The accumulator write clocks are unchanged at 6.091 mW (``g1125``) and
  6.427 mW (``g1250``) in run ``release``, 665 and 667 rising edges a macro.
  They are now the largest line that the design controls, and the plan has no
  measure for them. The clock still reaches two parts on every cycle: the 734
  ungated ``core_clk`` flip-flops (0.750 mW) and the 84 core clock buffers
  that stand behind no gate (1.054 mW), both in run ``release``, ``g1125``.
- No measure was measured alone. No 1.4 layout was made with an LVT core
  tree, so the SLVT tree's cost in internal power is not known. Its leakage is
  0.126 mW (``g1125``) and 0.125 mW (``g1250``). The route-time recovery is
  known only from commit 9c2519a's message, and its layout was not kept. The
  saving of a threshold swap is bounded (0.394 or 0.292 mW in release 1.3,
  0.197 or 0.303 mW of SLVT leakage in 1.4) but was not measured.
- Several figures were counted from the breakdowns' ``instances.tsv`` and the
  runs' ``activity/activity.tcl`` by a script outside the repository, not by
  ``scripts/power_breakdown.py``: the gates' open shares, the split of
  register clock power and of clock buffers by gated and ungated, and the
  split of leakage by threshold. The activity comes from a run without cell
  delays, so glitches are left out, as sign-off notes.
- The specification gave 5,519 gated flip-flops of 6,340. Synthesis
  (``summary.txt``) and both ``report.json`` count 6,338 (5,519 gated and 819
  ungated), and the specification now gives 6,338.
- ``make bench-power`` passed all 11 runs on both grades (P1, P2 and P4
  cases), and the four skip-count runs ended ``BENCH PASS``. The power check
  and the own mutants on the skip flag and the gate enables are recorded in
  the power mutants record. ``make model`` was not run for this record.
- As for release 1.3, only the SS corner was read, and the 24.5 mW memory
  estimate cannot be broken down.
