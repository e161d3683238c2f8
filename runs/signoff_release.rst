Sign-off of the final layout at the release bars
=================================================

The layout that ``make layout`` built from commit 8c4e8a8 was signed off with
``--release`` into ``build/signoff/release``, by ``make signoff``. That target
then ran the sparse partial-update workload for power and IR drop into
``build/signoff/ir_sparse`` and the project's own checks. The layout is the
one of run ``final`` (commit a6dd73a): the stage scripts changed in between
(below), and the final DEF and netlist came out equal byte for byte, so every
figure of run ``final`` holds here unchanged.

Verdicts
--------

The whole run, as printed::

  signoff 1.6d: lrc_updater (block, asap7); logs in /var/cache/lrc_build/signoff/release
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 3 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 42 s
  PASS  grid         7 of 7 items passed, 58 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 65 s
  PASS  design       14 of 14 items passed, 76 s
  PASS  equiv        6 of 6 items passed, 188 s
  PASS  electrical   13 of 13 items passed, 200 s
  PASS  parasitics   3 of 3 items passed, 200 s
  PASS  slack        48 of 48 items passed, 205 s
  PASS  corners      11 of 11 items passed, 206 s
  PASS  crossings    8 of 8 items passed, 222 s
  PASS  lvs          7 of 7 items passed, 248 s
  PASS  routing      5 of 5 items passed, 752 s
  PASS  coverage     3 of 3 items passed, 755 s
  PASS  bench        16 of 16 items passed, 841 s
  PASS  exceptions   3 of 3 items passed, 890 s
  PASS  clocks       16 of 16 items passed, 891 s
  PASS  constrained  19 of 19 items passed, 891 s
  PASS  sdc          21 of 21 items passed, 893 s
  PASS  macros       15 of 15 items passed, 954 s
  PASS  rtl          7 of 7 items passed, 1051 s
  PASS  gatesim      24 of 24 items passed, 1057 s
  PASS  power        4 of 4 items passed, 1058 s
  PASS  drc          3 of 3 items passed, 1070 s
  PASS  ir           2 of 2 items passed, 1137 s
  PASS  mutants      2 of 2 items passed, 1158 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lrc_updater: 30 passed; not applicable: frozen, antenna, levels, faults

The goals are the ingress rate (99.4% against 99%) and the die area frozen at
RTL freeze (15,832 um2 against 15,833 um2). The record check compares the
figures with ``runs/signoff.csv``, and ``rebuilt`` holds the eight committed
views in ``views/`` equal to the ones that ``make views`` wrote.

The sparse run and the own checks::

  PASS  power        4 of 4 items passed, 374 s
  PASS  ir           2 of 2 items passed, 511 s
  SIGNOFF PARTIAL lrc_updater (not signed off): 2 passed; not run: ...
  check_floorplan: 0 failures
  SCAN SHIFT PASS
  RESET X: 695 core and 155 cfg cycles checked, 7 egress beats, 4 flushes, 0 failures
  VT MIX PASS: SLVT 7.90% of cells, limit 25%

Nothing failed, so no figure moved. What the run does not judge is the same
as for run ``final``: flat timing across a hierarchy (one level), antennas
(no rules in the kit), a frozen start, and DRC outside the windows that the
deck draws (see below).

Stage scripts
-------------

The clock tree, route, ECO, finish and view stages repeated the same start:
settings, corners, libraries, input database and constraints. They now set
the input database and the corners and source ``flow/stage.tcl``. The views
also name ``make views`` in their first line in place of the writer's line.
The rebuild from synthesis on (``make layout picture``) gave:

============================== =====================================
File                           Against run ``final``
============================== =====================================
synthesized netlist            equal
DEF of every placement stage   equal
final DEF and netlist          equal
final GDS                      rebuilt from the equal DEF
views                          equal after their first line
============================== =====================================

Worst paths
-----------

From ``make worst-paths`` on the database and parasitics of run ``release``,
one session a corner and mode. The full list was
``runs/figures/worst_paths_summary.txt`` at commit 55cbe32. Slacks equal sign-off's to 0.1 ps.
Clock arrivals are those of the launching and capturing flop, in ps.

``func`` at SS, setup, +52.7 ps::

  startpoint gen_lane[11].u_lane/stage1_delta[12]$_DFF_P_
  endpoint   gen_engine[2].u_engine/quad_row[44]$_DFF_P_
  clock      launch 185.8 ps, capture 158.7 ps
  stages      114.7 ps gen_engine[2].u_engine/_6807_/SN (FAx1_ASAP7_75t_R)
              111.7 ps gen_engine[2].u_engine/_6802_/SN (FAx1_ASAP7_75t_R)
               81.6 ps gen_engine[2].u_engine/_6945_/SN (FAx1_ASAP7_75t_R)

The engine's XOR tree, mapped to full adders in RVT, takes most of the cycle.
The capture flop's clock arrives about 10 ps before the launch flop's, and the
5% derates widen that to 27 ps, of which 6.9 ps come back as reconvergence
credit. Margin would
come first from that skew (a later leaf for the engine's row flops, by
``insert_buffer -load_pins`` before timing repair), then from SLVT full adders
on the tree: SLVT is 7.9% of cells against the 25% allowed.

``func`` at FF, hold, +8.7 ps (also the worst of ``shift`` at FF)::

  startpoint gen_lane[2].u_lane/coefficients[23]$_DFF_P_
  endpoint   u_loader/coefficients_set0[84]$_DFFE_PP_
  clock      launch 102.7 ps, capture 119.4 ps
  stages       24.3 ps gen_lane[2].u_lane/coefficients[23]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
                0.2 ps u_loader/coefficients_set0[84]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)

A scan link between neighbours on different leaves, with no gate in it and
17 ps of clock arrival against it, derates included. Hold repair stops at its
margin (5 ps at route, 3 ps in the ECO), and this path stands at 8.7 ps. A
delay cell on the link, or stitching the two flops onto one leaf, would be
tried first.

``shift`` at SS, setup, +178.3 ps::

  startpoint u_cfg_port/address_held[2]$_DFFE_PP_
  endpoint   u_cfg_regs/read_data[2]$_DFFE_PP_
  group      path delay (the crossing bound of one core period)
  stages      107.5 ps u_cfg_port/address_held[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
               83.0 ps u_cfg_regs/_1243_/Y (OA332x1_ASAP7_75t_R)
               72.2 ps u_cfg_regs/_1196_/Y (INVx1_ASAP7_75t_R)

The held register address selects the read data across the clock crossing,
bounded by one core period in both modes. The address decode would be
flattened first.

Port budgets, ``func``, setup at SS and hold at FF, in ps:

=========================== ======= ========================================== ====== ============================================
Budget                      Setup   Worst setup path                           Hold   Worst hold path
=========================== ======= ========================================== ====== ============================================
ingress inputs (360 ps)     +219.8  ``ing_tvalid`` to ``u_hazard/ready_reg``   +13.8  ``ing_tdata[266]`` to lane 8 ``entry_new``
``ing_tready`` (360 ps)     +90.6   ``core_rst_n`` through its gate            +77.7  ``u_hazard/ready_reg``
descriptor inputs (450 ps)  +53.1   ``dsc_valid`` to ``dsc_ready_reg``         +13.4  ``dsc_data[4]`` to the descriptor queue
``dsc_ready`` (450 ps)      +69.6   ``core_rst_n`` through its gate            +70.6  ``dsc_ready_reg``
``egr_tready`` (400 ps)     +82.2   to ``u_flush/credit[2]``                   +27.0  to an egress slice's data
egress outputs (400 ps)     +77.8   ``core_rst_n`` to ``egr_tvalid``           +60.9  ``port_last`` to ``egr_tlast``
register port (1.8 ns)      +311.2  ``cfg_rst_n`` through its gate to          +13.5  ``cfg_rst_n`` removal at its synchronizer
                                    ``cfg_ack``
``core_rst_n`` (180 ps)     +69.6   to ``dsc_ready``; +478.6 recovery at its   +46.8  removal at its synchronizer
                                    synchronizer
=========================== ======= ========================================== ====== ============================================

The descriptor inputs limit the ports: ``dsc_valid`` feeds the queue's
occupancy sum, three full adders (71, 55 and 45 ps) in front of
``dsc_ready_reg``. A precomputed occupancy (the count plus one and the count
held in registers, selected by ``dsc_valid``) would be tried first, since it
takes the adders off the port path. The three handshake outputs are limited by
``core_rst_n``, which crosses from the west edge to the south edge through
four to six buffers ahead of the output gates; a copy of the synchronized
reset state driving the gates, or the reset pin nearer the south edge, would
be tried first. The input hold paths carry hold buffers in front of their
first flops, placed by hold repair down to its margin.

Clock figures
-------------

From ``make clock-figures`` on the same database, ``func`` mode; the full
tables were ``runs/figures/clock_figures_SS.txt`` and ``_FF.txt`` at commit 55cbe32. Arrivals
are the mean of early and late, port drive included, in ps:

=========================== =============== ======= =============== =======
Sinks                       SS              SS skew FF              FF skew
=========================== =============== ======= =============== =======
``core_clk`` flops (6,250)  166.8 to 185.8  18.9    98.4 to 115.3   16.9
``core_clk`` gates (34)     124.8 to 136.4  11.7    73.9 to 85.6    11.8
memory clock pins (18)      182.0 to 187.5          109.1 to 115.7
``cfg_clk`` flops (85)      124.4 to 129.5  5.1     81.8 to 85.4    3.7
=========================== =============== ======= =============== =======

The flops that launch into a memory or capture from it are clocked from
19.7 ps before to 2.4 ps after its clock pin at SS, and from 15.1 ps before to
4.6 ps after it at FF. The port registers of each interface
spread by 0.8 ps (register port outputs) to 16.4 ps (egress) at SS. Sign-off's
own skew figure, 18.94 ps, agrees with the flops' 18.9 ps.

The scripts behind these figures were each run once on a bad input, and each
stopped with its own message (``make clock-figures-cases worst-paths-cases
drc-windows-case liberty-ports-case``)::

  error: clock net cfg_clk has no parasitics in build/figures/cases/SS_without_clock_nets.spef
  clock_figures_unannotated_clock: exit 1
  error: ingress inputs: no setup path found
  worst_paths_ingress_false_path: exit 1
  error: build/verify/cases/drc_windows/drc/window0.gds: no clear window (best (0, 0) misses 100 shapes, the next 100)
  error: build/verify/cases/liberty_pin_cut.lib: the file ends inside pin(cfg_req) opened at line 4933

IR drop
-------

Worst points of each rail, from the ``ir`` items of the two runs:

=================== ====== ======= ================== ========================================================
Workload            Rail   Drop    Place (um)         Where
=================== ====== ======= ================== ========================================================
full encode         VDD    0.80%   (27.1, 85.6)       channel between the first two accumulator pairs, 17 um
                                                      from the feed at (10, 92)
full encode         VSS    1.01%   (7.3, 95.6)        north-west corner, west of the first accumulator pair,
                                                      32 um from the nearest VSS feed (30, 72)
sparse              VDD    0.66%   (28.0, 85.6)       the same channel
sparse              VSS    0.80%   (58.6, 96.1)       north edge west of window 1's first pair, 27 um from
                                                      the feed at (70, 72)
=================== ====== ======= ================== ========================================================

Both rails drop most along the north edge, above the last row of feed
points (y = 92 for VDD, y = 72 for VSS), where the accumulators' clock gates
and buffers draw their current. The VSS feed rows stop 28 um short of that
edge, which is why VSS binds. A feed row nearer the north edge would be
tried first if margin were needed, which is a question for the DPU's bump
plan.

DRC over more of the die
------------------------

The deck check draws 36 of the die's 176 windows of 10 um in each run; a
seed draws others. Each seed ran ``signoff run ... --only drc --seed N`` into
``build/signoff/drc_seedN`` on the same GDS. The window files of each run
give the windows it drew (``make drc-windows``). A window file holds every
shape that touches the window and its margin, written whole, and the nearest
tap cell, so the window is the grid cell that all of its shapes but the tap's
touch.

====================== ==== ========== ============= ======= =========== ============
Seed                   drc  Violations Stock markers Seconds New windows Drawn so far
====================== ==== ========== ============= ======= =========== ============
none (run ``release``) PASS 0          52265         1070    36          36
1                      PASS 0          53713         778     26          62
2                      PASS 0          42793         810     15          77
3                      PASS 0          50826         774     9           86
4                      PASS 0          44548         788     14          100
5                      PASS 0          45224         779     7           107
6                      PASS 0          42676         793     6           113
7                      PASS 0          47036         742     5           118
8                      PASS 0          51842         714     10          128
9                      PASS 0          50423         722     3           131
10                     PASS 0          44215         781     4           135
11                     PASS 0          46518         758     1           136
====================== ==== ========== ============= ======= =========== ============

Every run passed the deck with no violation beyond the rules that stock blocks
break (whose markers the check counts apart and does not judge). Together the
twelve runs drew 136 of the 176 windows, 77.3% of the die; each seed took 12
to 14 minutes at four threads. The map below is the die seen from above, north
at the top, one character a window (``#`` drawn)::

  ...#.#..####....
  ..#..##.#.####..
  ...#.#.##.######
  #.##.####.#####.
  ###############.
  ###############.
  ###############.
  ##############..
  ##############..
  .#############..
  ###.###########.

The 40 windows never drawn lie mostly over the profile store along the east
edge and over the accumulator row, which hold the fewest wires, and the draw
favours windows with more. No marker was found, so the layout was not
changed and the whole sign-off above stands for it.
