Closure of grade g1250 at 800 ps
================================

Grade ``g1250`` is the block at 1.25 GHz on release 1.2's die (157.63 x
100.44 um) with the same pins, port budgets and behaviour. It differs from
``g1125`` in four places, each selected by ``GRADE`` so that ``g1125`` still
builds release 1.2's layout byte for byte:

- The constraints' core clock is 800 ps, and so is the bound of every
  crossing. The benches and the power workloads run at 0.8 ns
  (``designs/g1250.json``).
- RTL: the descriptor queue's ready flag (``lrc_dispatch``, ``GRADE == 1250``)
  is worked out for both outcomes from the count and the pop, and the port's
  late ``dsc_valid`` only selects between them. The reason is the trial's
  descriptor-input class (-35.7 ps through the occupancy adder,
  ``runs/speed_grade_trial.rst``).
- Layout settings (``tools/pnr_g1250.tcl``): setup repair closes every end
  that can meet, and the nets from ``core_rst_n`` to the three handshake
  outputs keep to M6 and M7.
- Layout steps: every output buffer stays where ``buffer_ports`` puts it, at
  its pin, fixed and not resized, and the four outputs that a raw reset gates
  (``dsc_ready``, ``ing_tready``, ``egr_tvalid``, ``cfg_ack``) get
  ``BUFx6f_ASAP7_75t_SL`` (``flow/port_buffers.tcl``). After the clock tree,
  the core clock's leaf buffers leave the row pieces shorter than 16 um beside
  the macros (``flow/clock_buffer_rows.tcl``).

No register was added to stage 1. Threshold swaps and sizing, once repair went
on past the reset paths, took the stage from -36.1 ps to +64.3 ps, so the
latency stays five cycles, the flush interlock is unchanged, and the lane band
holds no extra flip-flops. Its starting utilization is 46.6% (block 48.0%),
against 46.0% for ``g1125`` (``make check-floorplan GRADE=g1250``).

Runs
----

Each run is a full layout from synthesis (``make finish GRADE=g1250`` with
``BUILD`` set to the folder named), timed by sign-off's slack check on its own
extraction, and measured by ``make worst-paths`` and, where named, by
``make views-check``. Slack in ps, setup at SS and hold at FF; the reset columns are the worst paths from
``core_rst_n`` to each output at SS.

=== ===================================== ======== ====== ========= ========== ========== ==================
Run Change                                Setup SS Hold   dsc_ready egr_tvalid ing_tready Views check
=== ===================================== ======== ====== ========= ========== ========== ==================
A   none (``build/g1250_base_backend``)   +23.9    +9.6   +50.0     +72.4      +93.3      not run
B   setup repair of reachable ends, reset +35.4    +8.2   +48.7     +59.8      +75.8      28 arcs beyond, up
    trunk on M6-M7 (``g1250_try1``)                                                       to 4.62 optimistic
C   B, gates moved to the pins            +10.4    +8.4   +49.1     +73.9      +76.4      not run
    (``g1250_try3``)
D   B, output buffers moved back to the   +26.3    +8.4   +46.4     +48.8      +71.3      81 arcs, up to
    pins after repair (``g1250_try4``)                                                    10.72
E   B, output buffers kept at the pins    +27.3    +8.7   +48.6     +64.7      +65.7      13 arcs, up to
    from the start (``g1250_try5``)                                                       2.95
F   E, reset-gated outputs on ``BUFx6f``  +21.7    +9.2   +49.1     +76.0      +67.1      4 arcs, up to 2.33
    (``g1250_try6``)
G   F without the RTL change              +14.7    +7.9   +46.9     +74.1      +80.1      not run
    (``g1250_rtl1125``)
H   F, output buffers fixed, every clock  +13.2    +8.1   +40.2     +63.5      +65.0      18 arcs, up to 9.48
    buffer out of short rows
    (``g1250_try8``)
I   F, output buffers fixed, core clock   +36.0    +8.9   +47.4     +80.2      +78.3      11 arcs, up to 2.49
    leaf buffers out of short rows
    (``g1250_try9``, adopted)
=== ===================================== ======== ====== ========= ========== ========== ==================

Static drop on the full-encode workload at SS, from the same runs where
power and drop were judged:

=== ======== ========== ==========================================================
Run Power    VDD, VSS   Worst VSS point
=== ======== ========== ==========================================================
B   57.5 mW  0.88%,     accumulator memory clock buffer at the north-west
             1.24%      corner (7.29, 95.58)
F   56.4 mW  0.96%,     leaf buffer ``clkbuf_leaf_1_core_clk`` at the east end of
             1.42%      a 5.9 um row piece between two accumulators (32.18, 96.12)
H   56.6 mW  0.83%,     accumulator ``u_ram/u_macro`` (13.31, 81.36)
             1.22%
I   56.4 mW  0.80%,     accumulator memory clock buffer (7.29, 95.58), as in
             1.24%      ``g1125`` (1.21%)
=== ======== ========== ==========================================================

Run A, with no setting of its own, already met 800 ps at sign-off, but its
setup repair had stopped after the clock tree at the reset path to
``dsc_ready`` (-34.4 ps there, with stage 1 at -27.2 ps), and only the repair
after global routing closed both. Run B let repair go on past an end that
cannot meet and kept the reset trunk on the upper layers: the tree stage ended
at +10.6 ps and sign-off at +35.4 ps.

Run C tested the gating cells at the output pins, as the plan proposed. The
gates of ``dsc_ready`` and ``ing_tready`` already stood within 17 um of their
pins in run B, and that of ``egr_tvalid`` at the trunk's branch, 44 um away,
because its output also feeds the egress pop. Moving it to the pin gained
14 ps on ``egr_tvalid`` and cost 37 ps on ``egr_tready`` and 25 ps on the
descriptor input, so the placer keeps choosing where these gates stand. A
variant that also kept the moved cells from resizing reached only +1.8 ps on
``dsc_ready`` after the tree and was stopped there.

The views check of run B failed 28 late arcs of the egress outputs and the
reset arcs. Repair had pulled the output buffers of those pins up to 20 um
inland, and the models time the long net on either side of such a buffer up
to 4.6 ps faster than the layout does, while the writer's own timer agrees
with the layout. Moving the buffers back after repair (run D) left long nets
from the flip-flops instead and made it worse. Keeping them at the pins from
the start (run E) left only reset-to-output arcs at 46.08 fF, and a strong
buffer on the four reset-gated outputs (run F) left the four arcs from
``core_rst_n`` to ``dsc_ready`` that ``g1125`` also misses.

Run G is run F's flow on the RTL of ``g1125``. It also meets 800 ps, at
+14.7 ps, limited by ``dsc_valid`` to the queue count, so the descriptor
ready change buys 7 ps of margin on the block's tightest port path rather
than closure. It stays, behind the grade parameter, for that margin.

Run F's worst VSS point was a leaf buffer of the core clock (31.8 uW) at the
end of a short row piece between two accumulators, whose rails reach the mesh
through few straps. Run H moved every clock buffer out of such pieces: the
drop fell to 1.22%, but the memory clock buffers then stood away from their
memories, setup fell to +13.2 ps, and the models' setup arcs of ``dsc_valid``
came out 9.48 ps optimistic against the layout. Run I moves only the core
clock's leaf buffers. Its VSS drop is 1.24%, 0.16 mV over ``g1125``'s, and
its worst point is the same memory clock buffer as in ``g1125``.

Run I is the grade's layout. Its whole sign-off (``signoff run ... -D
grade=g1250 -j 8 --record``) ended::

  SIGNOFF PASS lrc_updater-g1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================== ================== ==================
Figure                              ``g1125``          ``g1250`` (run I)
=================================== ================== ==================
setup slack, SS / TT / FF           +52.7 / +113.7 /   +36.0 / +71.0 /
                                    +138.8 ps          +83.9 ps
hold slack, FF / TT / SS            +8.7 / +12.5 /     +8.9 / +14.5 /
                                    +21.5 ps           +24.1 ps
scan shift setup, SS                +178 ps            +175.1 ps
worst port path                     descriptor input   engine stage 1
                                    +53.1 ps           +36.0 ps, then the
                                                       descriptor input
                                                       +38.2 ps
SLVT share                          7.9%               4.81%
cells, synthesized / placed         34,218 / 39,942    34,659 / 40,325
cell area                           6,043 um2          6,100 um2
lane band, starting utilization     46.0%              46.6%
power, full encode, SS              54.3 mW            56.4 mW
drop, full encode, VDD / VSS        0.90% / 1.21%      0.80% / 1.24%
power, sparse update, SS            44.7 mW            46.2 mW
drop, sparse update, VDD / VSS      0.73% / 0.92%      0.68% / 0.95%
ingress rate, latency               99.4%, 5 cycles    99.4%, 5 cycles
views check                         5 arcs beyond      11 arcs beyond
=================================== ================== ==================

The own checks passed on it (``make own-checks GRADE=g1250``): floorplan,
scan shift of all 16 chains, four-state reset, Vt mix, and the abstract
against ``g1125``'s, with its bad input caught. The hand-off SPEF equals
sign-off's extraction on all 41,636 nets at SS and FF.

The grade left out of the constraints
-------------------------------------

To show that the goal catches a ``g1250`` run whose constraints keep
888.8 ps, a copy of the project at commit bb94bc0 had the core period in
``constraints/lrc_updater.sdc`` fixed at 888.8 ps, whatever ``GRADE`` said,
and was signed off with ``-D grade=g1250`` on run A's layout. Its constraints
check and then its slack and goals failed as they must, while the locked
period bound alone would have passed::

  signoff run signoff/lrc_updater.toml -D grade=g1250 -j 4 --only sdc,goals
  FAIL  sdc          20 of 21 items passed, 969 s
          fail target/core_clk: 0.8888 ns (at most 0.8), the shortest period of any mode, against the design's target_ns

  signoff run signoff/lrc_updater.toml -D grade=g1250 -j 2 --only slack,goals
  PASS  slack        48 of 48 items passed, 449 s
  FAIL  goals        0 of 3 items passed, 0 s
          fail period_ns: 0.8888 (at most 0.8)

The other two goal items of the second run had no figure, since that run
left out the benches and the layout checks.
