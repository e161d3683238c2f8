Power check mutants
===================

The power check runs the 12 runs of the locked testbench and the 11 runs of
the power-recovery bench under a checker of the read-skip rule and of the
clock gate rules. ``make power-mutants`` plants each of 21 faults in a copy of
the RTL and runs the whole power check on it. A mutant is caught when a bench
run fails or hangs, or when the power check fails. The result line names the
checker's failed rules and the failing bench runs, so a fault that only the
power check sees can be told apart from one that corrupts data.

Mutants
-------

Every mutant forces an enable or a term of one to a constant. The figures are
those of commit 7abce0f on both grades. The failing bench runs (of 23) are the
same on both grades except for the two mutants that skip every read, where
``p4_after_flush`` fails on ``g1125`` only (13 runs on ``g1125``, 12 on
``g1250``).

================================ ============================================= ============================= ============
Mutant                           Fault planted                                 Power check rules             Runs failing
================================ ============================================= ============================= ============
**Read skip**
``stage2_skip_stuck0``           every beat reads                              read_clean, read_forward      none
``stage2_skip_stuck1``           every beat skips its read                     read_needed, read_written_row 13 / 12
``stage1_clean_stuck0``          no row is known clean                         read_clean                    none
``stage1_clean_stuck1``          every row is taken as known clean             read_needed, read_written_row 13 / 12
``read_ignores_skip``            macro read enable without the skip flag       read_clean, read_forward      none
``forward_stage2_valid_stuck0``  stage 2 term of forward ahead dropped         read_forward                  none
**Pipeline gates**
``lane_stage0_gate_stuck1``      lane stage 0 bank always open                 lane_stage0                   23
``lane_stage1_gate_stuck1``      lane stage 1 bank always open                 lane_stage1                   none
``engine_quad_gate_stuck1``      engine quad rows always open                  engine_quad                   none
``engine_root_gate_stuck0``      engine root never opens                       none                          23
**Queues and loader**
``descriptor_entry_gate_stuck1`` descriptor entry always open                  descriptor_entry              21
``loader_row_gate_stuck1``       set 0 coefficient row always open             loader_row                    23
**Flush and egress**
``flush_held_gate_stuck0``       held row never opens                          flush_held                    23
``flush_held_gate_stuck1``       held row always open                          flush_held                    none
``egress_entry_gate_stuck0``     egress entry never opens                      egress_entry                  9
``egress_entry_gate_stuck1``     egress entry always open                      egress_entry                  9
``egress_port_gate_stuck1``      egress port slices always open                egress_port                   none
**Register block**
``register_gate_stuck1``         register block always open                    register_block                none
``counter_byte_gate_stuck1``     counter byte always open                      counter_byte                  none
``counter_carry_reset_stuck1``   carry and reset terms of the byte enable at 1 counter_byte                  none
``counter_carry_stuck0``         carry term of the byte enable at 0            none                          1 (``regs``)
================================ ============================================= ============================= ============

Eleven mutants are caught by the power check alone, eight by the power check
and bench runs, and two by bench runs alone. The two that only bench runs
catch hold a gate shut. The checker judges only openings that a rule forbids,
so a gate that fails to open is left to the data compares of the benches.

``counter_carry_reset_stuck1`` and ``forward_stage2_valid_stuck0`` are
survivors 21 and 92 of the sign-off mutation run. Every run of the locked
testbench passes with either of them, because the first only clocks the
counter bytes on more edges and the second only opens a read whose data the
merge discards for the forward. The power check catches both on both grades,
on ``g1250`` with::

  failed: counter_byte: 1361599 violations
  failed: read_forward: 21 violations

Cause and fix of the g1250 report
---------------------------------

At commit 1e81f14 the power check failed on ``g1250`` with every bench run
passing::

  POWER VIOLATION read_written_row at 3637000: row 0ca, written before, skipped its read
  POWER VIOLATION read_written_row at 4692000: row 1d9, written before, skipped its read

A trace of row 1d9 in ``test=random,seed=2`` shows the flush's read of the
row on the edge at 4690.0 ns. On the edge at 4690.8 ns the macro writes zero
into the row, and on the same edge the first later beat of the half leaves
stage 1 with ``stage1_clean`` set (summary bit clear since the flush's grant,
current-block register not valid). The beat's read would be clocked at
4691.6 ns, when the macro word of row 1d9 already holds zero, so the skip and
the zero base are correct. This is the ordering that the specification gives
in section Skipped accumulator reads, with the first later beat reaching stage
1 on the edge that writes zero into the last row. Row 0ca in
``test=random,seed=1`` follows the same pattern at 3636.4 ns.

The checker judged the beat against the row's written mark before clearing
the mark for the zero written on that edge. It now clears the marks of the
edge's zero writes first. A zero written on the edge of the beat's read is
still not counted, because the macro does not define such a read.

Results
-------

======================================== ========================= =========================
Figure                                   1e81f14 (before)          7abce0f (after)
======================================== ========================= =========================
``make power-check``, ``g1125``          pass                      pass
``make power-check``, ``g1250``          fail, 2 violations        pass
read_written_row judged, ``g1125``       1,853                     1,853
read_written_row judged, ``g1250``       1,887                     1,885
``make power-check-case``, ``g1125``     caught (8,011 read_clean) caught (8,011 read_clean)
``make power-check-case``, ``g1250``     caught (8,416 read_clean) caught (8,416 read_clean)
mutants surviving, ``g1125``             0 of 21                   0 of 21
mutants surviving, ``g1250``             0 of 21                   0 of 21
power check alone / both / runs alone,   11 / 8 / 2                11 / 8 / 2
``g1125``
power check alone / both / runs alone,   11 / 10 / 0               11 / 8 / 2
``g1250``
======================================== ========================= =========================

All 23 bench runs pass on both grades, and every rule judges a non-zero count
on both. The ``g1125`` counts are unchanged by the fix, so no ``g1125`` run met
this ordering on a written row. The mutant figures of 1e81f14 were taken with
the same mutants before they and the script were committed, and the script's
result line did not yet name the failed rules.

The ``g1250`` mutant figure of 1e81f14 proves nothing about the power check,
because the unplanted RTL already failed it and every mutant was counted as
caught by it. After the fix ``counter_carry_stuck0`` and
``engine_root_gate_stuck0`` are caught by bench runs alone on ``g1250`` too.
The changed rule itself still fails where it must, with every judged beat of
``stage1_clean_stuck1`` reported (1,853 on ``g1125``, 1,885 on ``g1250``).
