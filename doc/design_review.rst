Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added cases C1
to C6. Two later changes to the architecture, the capture of register
requests in the ``cfg_clk`` domain and the clock gates on the memory clocks,
were reviewed the same way and added L1. The plan for the faster speed grade,
``g1250``, was reviewed against the released design and added S1 to S5. The
power recovery of release 1.4, skipped accumulator reads and clock gates on
the wide register banks, was reviewed the same way and added P1 to P4.
Revision 1, the saturating stall counter and the ``REVISION`` register made by
an ECO on release 1.4's layouts, was reviewed the same way and added E1 to E5.
Revision 2, ``ERROR`` bit 6 and ``REVISION`` 2 made in metal alone on revision
1's layouts, and the re-issue of the timing models were reviewed the same way
and added W1 to W5. The compact derivative of ``g1125`` was reviewed the same
way and added A1 to A7. Each
fault below was shown with a failing case and is fixed in the specification; the last column names the test or run that covers it.
E2 to E4 are fixed in revision 1's sign-off configuration and the scan-shift
check instead. Runs are
the testbench's plusargs (``test=NAME``), model tests are in the reference
model's test file, and the Murphi models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Waiting for every earlier operation on a window serialised the sustained
       full encode (512 beats in 518 cycles, 98.8%) and cost back-to-back
       updates of one window 4 cycles each.
     - serious
     - Ordering per window half. Updates of a window follow each other, a flush
       runs beside updates of the other window, and a beat waits only for its
       half to be cleared.
     - ``test=workload`` (``ingress_rate_pct``), ``test=hazard``,
       pipeline Murphi model
   * - R2
     - A single-beat update followed by a flush of the same window: the dirty
       word was still in its register, the flush sent an empty beat and the
       row kept its delta.
     - serious
     - Write-back at every update end as well as at block changes; a flush
       waits for its window's write-back entries.
     - ``test=flush`` (single-beat update then flush, every block position),
       message Murphi model
   * - R3
     - Passes 0 and 1 of a six-parity code on one window both used slots 0 to
       3, and slot 0 left holding G0 XOR G4.
     - serious
     - Parity-set latch per window, label in ``egr_tuser``, refusal with an
       error flag.
     - ``test=errors`` (two passes with and without a flush), model tests
   * - R4
     - With two engines, parities 2 and 3 of a four-parity code were computed
       in no pass.
     - serious
     - Engine j of pass p computes parity ENGINES*p+j.
     - model tests at 2, 3 and 4 engines; ``test=passes`` at the delivered 4
   * - R5
     - With the read latched at the end of stage 1, an update of a row two
       cycles behind had nothing to forward and stalled two cycles.
     - serious
     - Read latched at the end of stage 2, stage 5 keeps the last written row,
       distances 1 and 2 forwarded.
     - ``test=hazard`` (distances 1 to 4), RTL assertions, pipeline Murphi
       model
   * - R6
     - One dirty register on a 1RW macro: short descriptors that changed block
       twice in two cycles stalled ingress to 86%.
     - serious
     - Two-entry write-back queue with priority over the flush engine.
     - ``test=flush`` (short descriptors across blocks during a flush)
   * - R7
     - Registered handshake outputs with synchronous reset stayed high on the
       edge after reset assertion, so a transfer was accepted and lost.
     - serious
     - Handshake outputs gated by the raw reset of their domain.
     - ``test=reset_core``, ``test=reset_cfg``, four-state reset simulation
   * - R8
     - A core reset between profile part writes shifted later parts into the
       wrong words without any error.
     - serious
     - Word-address register, parts at own addresses, commit that checks them,
       ``RESET_SEEN`` in the ``cfg_clk`` domain.
     - ``test=reset_core``, ``test=regs``
   * - R9
     - 46% utilization held only as a block average; the lane band alone
       started at 46.6%.
     - serious
     - Outline sized so that the lane band starts at 46%, block average
       recorded beside it.
     - floorplan check in CI, outline record in the runs
   * - C1
     - An update of a window following its flush: the window still had dirty
       rows of the old parity set, so the update was refused or relabelled
       the flush's remaining rows.
     - serious
     - A flush copies and empties the latch at dispatch and labels its rows
       from the copy.
     - ``test=flush``, model tests, message Murphi model
   * - C2
     - Three engines: pass 1 fell into parity set 0 and wrote parities 3 to 5
       over slots 3, 0 and 1.
     - serious
     - With three engines engine j uses slot j and the parity set is the pass.
     - model tests at 3 engines (the delivered block has 4)
   * - C3
     - A core reset after the word address was written sent the committed word
       to word 0 without an error.
     - serious
     - A fifth written flag for the word address; a commit without it fails.
     - ``test=reset_core``, ``test=regs``
   * - C4
     - Updates of different slots of one row two cycles apart used the macro's
       undefined read-during-write data.
     - serious
     - Stages 4 and 5 carry the whole row, forwarded on a window and offset
       match whatever the slot masks.
     - ``test=hazard``, macro model returning unknown data on a collision,
       pipeline Murphi model
   * - C5
     - A read acknowledged across a core reset returned the cleared read-data
       register.
     - moderate
     - The read-data register has no reset; the acknowledge carries the data
       of the access performed.
     - ``test=reset_core``
   * - C6
     - Asynchronous reset assertion gated timed handshake outputs at any point
       in the neighbour's cycle.
     - serious
     - Resets asserted synchronously to their clock, with an input delay; the
       paths through the output gates are timed.
     - ``test=reset_core``, timing of the reset ports in sign-off
   * - L1
     - A register-port reset while the core waited for the profile store let
       the next request reload the held fields under the running access: a
       profile word was written without a commit and an acknowledged write was
       lost.
     - serious
     - A new request waits for a synchronized core busy level, ``cfg_ack``
       rises only for a held request, and the core captures the fields at the
       start of the access.
     - ``test=reset_cfg`` (register-port reset during a store wait under
       profile loads); the memory clock gates showed no fault
   * - S1
     - The extra register planned between the quad XOR and the row delta
       leaves the failing path, the products and quad XOR inside stage 1
       (``stage1_delta`` to ``quad_row``, -36.1 ps at 800 ps), as it is.
     - serious
     - Threshold voltage and sizing first. Once setup repair went on past
       the reset paths, they took stage 1 to +64.3 ps at SS, so no register
       was added, the latency stays five cycles and the flush interlock is
       unchanged. The lane band starts at 46.6% in ``g1250``.
     - ``g1250`` sign-off of the stage 1 class (``runs/speed_grade_closure.rst``);
       the locked bench with its latency assertion at 0.8 ns; ``make
       check-floorplan GRADE=g1250``
   * - S2
     - ``core_rst_n`` to ``dsc_ready`` has 143 ps inside the block at
       800 ps over at least 141 um and used 162 ps; ``egr_tvalid`` missed by
       11 ps.
     - serious
     - The reset trunk's nets keep to M6 and M7, and every output buffer
       stays at its pin, with ``BUFx6f`` on the reset-gated outputs. The gates
       stand where the placer puts them, since at the pins they cost the
       egress and descriptor inputs 25 to 37 ps.
     - ``g1250`` sign-off: +49.1 ps to ``dsc_ready``, +76.0 ps to
       ``egr_tvalid``, +67.1 ps to ``ing_tready``; the views check's reset
       arcs at ``g1250``
   * - S3
     - At 1.25 GHz the switching power grows, the block's VSS drop rises
       towards 1.3% and the DPU's published share no longer holds.
     - serious
     - Aim at ``g1125``'s worst drops, otherwise publish ``g1250``'s current
       and the smaller DPU share. The core clock's leaf buffers are kept out
       of the short rows beside the memories, which took VSS from 1.42% to
       1.24% (VDD 0.80%) at 56.4 mW; that is 0.16 mV over ``g1125``, so the
       DPU's VSS share of 0.76% (4.8 mV) and 89.6 mA are published.
     - ``g1250`` power and drop at SS on both workloads at 1.25 GHz activity;
       the power table by grade in the integration notes
   * - S4
     - Building ``g1250``'s changes into ``g1125`` loses release 1.2's
       layout, its hold, DRC windows and committed views.
     - serious
     - Each change sits behind the grade, whose ``g1125`` value elaborates to
       release 1.2's logic.
     - Equivalence of release 1.2's final netlist with the ``g1125`` RTL;
       ``g1125``'s synthesized netlist and final DEF equal to release 1.2's
       byte for byte
   * - S5
     - The locked period bound (888.8 ps at most) passes a ``g1250`` run
       whose constraints or benches still use 888.8 ps.
     - serious
     - A goal ``period_ns`` of at most 0.8 in ``g1250``'s configuration, and
       the grade passed to the constraints, the benches and the workloads.
     - ``g1250`` sign-off with the goal; a run with the grade left out of the
       constraints fails the goal and the constraints check
   * - P1
     - Flush engine and egress FIFO gated while no flush runs. A flush from
       idle lost its row and label, the last egress beat repeated with
       ``egr_tlast`` while ``egr_tready`` stayed high, and every flush leaked
       an egress credit, so the sixth flush hung. Benches with five flushes or
       fewer passed.
     - serious
     - Gates on data banks only (specification, Clock gating): the egress
       port slices open for a beat on the port or one to refill it, and
       counts, credits, pointers and valid flags keep the ungated clock.
     - power-recovery bench: ``test=p1_idle_flush``, ``test=p1_one_row``,
       ``test=p1_many_flushes`` (ten flushes), ``test=p1_many_backpressure``
       (ten flushes, ``egr_tready`` high 40% of cycles and held low in
       bursts)
   * - P2
     - Gates whose enable is not true in a reset, on banks with a synchronous
       reset. A core reset while idle after a flush of window 0 left its
       cleared count set, so every later beat and flush of window 0 waited
       for ever. The beat credit of the hazard tracker and the egress
       ``occupied`` flag also survived the reset.
     - serious
     - A gate is placed only on a bank without a reset or whose enable
       includes the synchronized reset, and every other flip-flop with a
       reset keeps the ungated clock (specification, Clock gating).
     - power-recovery bench: ``test=p2_reset_idle_flush`` (after flushes),
       ``test=p2_reset_credit`` (descriptors and beat credit outstanding,
       beats offered before any descriptor), ``test=p2_reset_egress_held``
       (egress held off by ``egr_tready`` low), each followed by updates and
       flushes of the same halves
   * - P3
     - ``dsc_valid`` as a gate enable. The gates are clocked 30 to 60 ps
       before their flip-flops at SS, so the descriptor input, already the
       tightest port path, would fall to about -23 to +8 ps at ``g1250``, and
       the models' descriptor setup arcs would change.
     - serious
     - Gate enables come from registers only, no port input reaches one, and
       the descriptor entries open on the write pointer and the count
       (specification, Clock gating).
     - setup slack of the descriptor input class at SS in the worst-path
       summary of each grade (``runs/figures``), and the models' descriptor
       arcs against release 1.3's (``make views-compare``), both in the
       power-recovery record
   * - P4
     - Skipped read of a row known clean. After a flush of window 0 had read
       every dirty row of half 0, an update of window 0 at offset 0 skipped
       its read and merged the last flushed row into row 0.
     - serious
     - A beat that skips its read carries a skip flag that forces the
       merge's base to zero (specification, Skipped accumulator reads), and
       an RTL assertion in every bench run holds that no merge uses a read
       that was not clocked.
     - power-recovery bench: ``test=p4_after_flush``, ``test=p4_clean_rows``
       (clean rows in blocks whose summary bit is set),
       ``test=p4_forwarding`` (beats of one row at distances 1 to 6 among
       clean rows), ``test=p4_random``, and the pipeline's Murphi model with its broken variants
       (``make model``, ``make model-cases``)
   * - E1
     - The stall counter saturated by masking only the carry into byte 0. The
       carries into bytes 1 to 3 are formed from the event and the byte flags,
       so at 0xFFFFFFFF a stall opens bytes 1 to 3 and ``STALLS`` reads
       0x000000FF. Saturation is 2^32 - 1 stall cycles away, 3.8 s of core
       clock at ``g1125``, so no bench reaches it, and a proof against the
       patched RTL passes with the same mistake on both sides.
     - serious
     - The stall event is masked before all four carries when byte 3 is all
       ones and the three lower flags are set (specification, Register port).
     - deposit tests on the RTL and the netlist (``tests/r1``, ``make
       r1-tests``, ``make r1-tests-netlist``). Done: 8 of 8 tests pass on the
       patched RTL and on revision 1's final netlists of both grades, and all
       8 fail on release 1.4's RTL and final netlist (``make
       r1-tests-cases``); the own mutants that mask only the byte 0 carry or
       leave a term out of the saturation are caught (``make r1-mutants``).
   * - E2
     - Spare flip-flops are added cells with a clock pin, which the sign-off's
       frozen clock-tree comparison counts as added sinks.
     - serious
     - The spare prefix ``spare_`` in ``frozen.except`` of revision 1's
       sign-off configuration, with its reason.
     - revision 1's sign-off of both grades (``signoff/eco_r1.toml``). Done:
       ``frozen`` passes on both grades with the 36 spare flip-flops
       excepted, and fails on ``g1125`` with 36 added sinks when the
       prefix is given wrong (``-D spares=spares_*``).
   * - E3
     - Allow entries for the spares' tied inputs and open outputs match no
       finding, since the structure check judges tied inputs and open outputs
       at the block's ports only, and an entry that matches nothing fails.
     - serious
     - No allow entry for the spares.
     - the structure item of revision 1's sign-off. Done: 7 of 7 items pass
       on both grades with no allow entry for the spares.
   * - E4
     - The scan-shift check fails on every scan flip-flop on no chain, so it
       fails on revision 1's netlist for the spare flip-flops alone.
     - serious
     - An option of the check, off by default, leaves out scan flip-flops on
       no chain whose instance names start with a prefix, reports how many it
       left out and fails when the prefix leaves none out.
     - ``make r1-scan-shift`` with the option; ``make r1-scan-shift-cases``,
       release 1.4's final netlist with two spare flip-flops added, failing
       without the option and passing with it; release 1.4's ``make
       scan-shift`` unchanged. Done: with the option 36 spare flip-flops are
       left out and the check passes on both grades; without it the check
       fails on the spare flip-flops alone (``make
       r1-scan-shift-unfiltered``); the cases pass; release 1.4's run is
       unchanged.
   * - E5
     - A revision field in ``ID`` bits 7:4 would make ``ID`` read 0x4C524314,
       whose low byte the locked testbench decodes as the engine count (20),
       as integrators do.
     - serious
     - ``ID`` unchanged, and a new register ``REVISION`` at 0x15 driven by
       tie-cell pairs (specification, Revisions).
     - the locked testbench unchanged on the patched RTL, and the
       ``REVISION`` test. Done: the locked testbench passes all runs on the
       patched RTL in revision 1's sign-off of both grades, and the
       ``revision`` test reads 1 at 0x15 and 0x4C524304 at ``ID``.
   * - W1
     - ``read_data`` is enabled in a core reset and holds its value through a
       write start behind a hold multiplexer. A read term of the flag and an
       address-only ``ERROR`` decode loads bit 6 = 1 on a W1C write of 0x40
       with the flag set, and on a read of ``ERROR`` that a core reset meets
       before ``cfg_ack``, and ``equiv`` fails on ``read_data[6]``.
     - serious
     - The read term takes the direct-read qualifier of the read path (the
       start of a direct read, no write), found by its function in revision
       1's netlist with the ``ERROR`` address decode of bit 5's path; only the
       gates that join them are spares. The path is timed in ``shift`` too.
     - tests of ``cfg_rdata`` after a W1C write with the flag set and of a
       read met by a core reset, on RTL and netlist; equivalence of revision
       2; shift-mode setup. Done: ``write_read_data`` and ``read_meets_reset``
       pass on the twice-patched RTL and on both grades' revision 2 netlists
       and fail on revision 1's; the mutants that load bit 6 by the address
       alone, on a write or in a reset are caught; ``equiv`` passes on both
       grades; the slack check passes in both modes.
   * - W2
     - A stall at saturation lasts several cycles, because the bench cannot
       drop ``ing_tvalid`` before acceptance. A clear-wins design clears at
       the write, the next stall sets the flag one cycle later, and the test
       that a W1C meeting a set leaves it set passes.
     - serious
     - The test deposits the named stall event register for the write's
       single start cycle, with no ingress stall around it; the priority swap
       is an own mutant.
     - that test on RTL and netlist; own mutant with the priority swapped.
       Done: ``stall_lost_priority`` passes on the twice-patched RTL and both
       grades' revision 2 netlists and fails on revision 1's; the mutants
       ``r2_clear_wins`` and ``r2_clear_wins_all_bits`` are caught by it
       alone.
   * - W3
     - ``frozen`` did not count the four revision cells that drive nothing in
       revision 1 (449 added against the stage's 453). Swapping bits 0 and 1
       connects ``gen_bit[0].u_low`` and ``gen_bit[1].u_high`` and leaves
       their partners open, so ``frozen`` may count two cells removed and two
       added, failing the zero targets.
     - serious
     - ``frozen`` is run first on a scratch copy of revision 1's DEF with
       only the swaps, and what it reports decides the ``except`` entries.
     - the scratch run, recorded; revision 2's sign-off of both grades. Done:
       on the scratch copy every kept item (``base_layers``, ``clock_tree``,
       ``pins``, ``pin_order``, ``outline``) reports 0 changes on both grades,
       while the figures read ``cells_added`` 2 and ``cells_removed`` 2, which
       come from the netlist comparison (a tie cell with nothing connected is
       left out of it). With ``netlist`` kept as well, the four revision cells
       are reported as two added and two removed. Naming them in ``except``
       with only the specified items kept fails the check's ``listed`` item
       (names that match no change), so ``except`` names the flag's flip-flop
       alone. Revision 2's ``frozen`` passes on both grades with the same
       figures, 2 and 2, and 0 moved and 0 resized.

   * - W4
     - A single wire delay cannot follow an output table's load axis: the
       egress gap is about 0.45 ps at 5 fF and 2.62 ps at 46.08 fF, so a delay
       that clears the heavy point leaves the light-load late arc about 6.5 ps
       pessimistic and lifts the early arc about 5.5 ps beyond its allowance.
     - serious
     - The cause is sought first in the output stage of the two timers; a
       correction by load index of the late tables is the fallback, with the
       early arcs checked at both points; tried on release 1.4's views first,
       at most three remedies.
     - the views check of all three configurations of both grades. Done:
       both timers use the same delay calculation and pi model, but sign-off's
       drops a port net's near capacitance once it is under a thousandth of
       the far one and the writer's keeps it (``egr_tuser[0]``, ``g1125``, SS,
       46.08 fF: 152.58 against 150.19 ps on the buffer). A writer setting
       with the near capacitance zeroed changed nothing (remedy 1), so the
       views stage corrects each late output table by the two timers'
       output-stage difference at the tables' load indices (remedy 2). The
       views check passes on all six configurations with no arc beyond
       (integration notes, "Output stages of the timing models").
   * - W5
     - Revision 1's ``dsc_valid`` remedy lives only in revision 1's writer
       settings, so release 1.4's ``g1250`` views keep their four listed
       ``dsc_valid`` fall arcs, and ``make signoff GRADE=g1250`` still exits
       2 even if every output arc is mended.
     - serious
     - The input-arc remedy moves into the writer settings shared by every
       configuration; release 1.4's ``g1250`` models are re-issued.
     - release 1.4's ``g1250`` views check. Done: the four arcs are within
       0.06 ps of the layout, and ``make signoff GRADE=g1250`` of release 1.6
       exited 0.
   * - A1
     - On a die about 90 um tall the released bump alignment keeps VDD rows
       at y = 12 and 52 um only, so the accumulator row (y 56 to 90 um) lies
       north of every VDD point and the VDD drop about doubles.
     - serious
     - The derivative's alignment on the bump array is chosen so that each
       rail has a row of points within about 20 um of the memories, and
       stated for the DPU; straps over the row are the other lever; grid
       estimate on the first floorplan.
     - grid estimate of the first floorplan, both rails; sign-off drop of both
       workloads. Done: the die sits 4 um lower on the array (VDD rows at 8,
       48 and 88 um, VSS at 28 and 68 um); estimate VDD 1.90% and VSS 3.00%
       against 4.01% and 2.77% at the released alignment; sign-off 0.99% and
       1.18% full encode, 0.86% and 0.98% sparse (runs ``record``,
       ``ir_sparse``); placement rule in the integration notes.
   * - A2
     - At 13,000 um2 the block starts near 63% and the band near 60%, above
       the placement density of 0.62; the floorplan check fails the band
       against 46 within 2, and only core heights of 98.28 - 2.16k um pass
       its macro-row rule.
     - serious
     - Goal 13,500 um2; the derivative's own band target with the 2-point
       tolerance, core height 87.48 or 89.64 um, placement density derived;
       the departure from 46% stated as the point of area recovery.
     - the floorplan check on the placed design; region figures of
       ``scripts/region_utilization.tcl``. Done: core 89.64 um, band target
       57.5% (check: 57.5%, block 56.8%), density 0.70, block 59.7% placed and
       63.7% routed.
   * - A3
     - If the area goal cannot be met, the smallest outline that signs off
       fails ``goals``, so no ``--release`` run of the derivative passes and
       ``make signoff`` of ``g1125`` fails with the released layouts passing.
     - serious
     - The goal is never raised; a missed ``die_area_um2`` stands in
       ``signoff/pending`` with its figure and cause, the derivative's verdict
       is reported apart, and the README says so.
     - the derivative's ``--release`` run; ``make signoff`` with the gathered
       statuses. Done: die 13,498.5 um2 against the goal of 13,500 in
       ``signoff/compact.toml``, which was not changed; nothing pending.
   * - A4
     - With the profile store at the east edge of an 89.64 um core, 89 of the
       232 east-end pins (``egr_tdata[71]`` to ``[127]``, ``egr_tuser``) lie
       under the store, which comes within 5.4 um of the south edge, so the
       egress FIFO cannot sit above them.
     - serious
     - The floorplan chooses and derives output registers in the rows under
       the store with inputs routed under it, or a tighter east-end pitch west
       of the store.
     - placed and routed layout: egress paths, pin access, ``egr_*`` budgets.
       Done: the egress output stage in the 16 rows under the store
       (``make compact-egress``: 44 of the 89 port registers under it, the
       rest just west of it, every port buffer under it); no router
       violation; egress outputs +110.8 ps at SS and +58.5 ps hold at FF.
   * - A5
     - Revision 1's spare rule gives about 21 clusters on the compact core at
       its 20 um pitch, not 36, and lives only inline in revision 1's ECO
       script; a spare flip-flop before scan stitching stops the stitcher,
       and the floorplan check counts chain flops.
     - serious
     - Pitch derived for about 36 clusters; the count is the spare stage's
       report and the checks read it; a spare stage after placement and
       stitching, before the clock tree, with the rule in a file that
       revision 1's script also sources; revision 1's and 2's DEFs
       byte-identical after the move.
     - the spare stage's report; scan-shift check with the prefix; revision 1
       and 2 DEF hashes. Done: ``flow/spare_rule.tcl``; 16 um pitch, 39
       clusters of 468 cells after repair; the floorplan check and
       ``make compact-scan-shift`` take the 39 spare flip-flops from
       ``spares.rpt`` (case ``spare_flop_removed``); revision 1's and 2's
       final DEFs of both grades equal release 1.6's.
   * - A6
     - The equivalence reference and the four-state reset sources default to
       ``rtl/``, so on the derivative they would judge release 1.4's RTL.
     - serious
     - Both targets take a source list; the derivative is judged against the
       twice-patched RTL; its placed netlist's equivalence runs in CI.
     - CI equivalence of the derivative; reset check on the twice-patched
       sources. Done: ``EQUIV_FILES``, ``EQUIV_MODELS`` and
       ``RESET_X_SOURCES`` set by the derivative's build; equivalent (exit 0)
       on the placed netlist; reset check passes on the twice-patched
       sources; revision 1's netlist against them is not equivalent.
   * - A7
     - The abstract check compares the outline and every pin's shapes
       exactly, so the derivative's abstract would give hundreds of failures.
     - serious
     - A mode that compares each pin's name, direction, layer, edge and rank
       along the edge with release 1.4's abstract, with a bad input of two
       swapped pins.
     - that mode on the derivative's views and on its bad input. Done:
       ``lef_compare.py --by-rank`` passes the derivative's abstract (872
       pins, 0 differences) and fails on ``egr_tdata[3]`` and ``[4]``
       swapped (``make lef-compare-rank-case``).
