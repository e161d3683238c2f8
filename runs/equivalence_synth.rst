Equivalence of the synthesized netlist
======================================

The equivalence check proved the 4-engine synthesized netlist (34,848 cells,
LVT and SLVT) equal to the RTL in 21 seconds on four threads. No layout netlist
existed yet, so the synthesized one was the newest. Each later synthesis of
the changing RTL passed the same check, the last one at 33,653 cells.

The first attempt failed to start, because the reference named the macros and
the clock gate cell without a definition. The reference now reads the kit's
sequential library and the three macros' Liberty, which turns the macros into
boxes compared at their pins, and the job lists the macros' Liberty too.

The reference holds unknown values (an index past an end and an x constant in
the RTL), so the job lets an x of the RTL match either value. Scan is held off
(``scan_en`` at 0), and ``scan_out`` is taken out of both designs because it
has no meaning in functional mode. With two clocks, glitches on clocks and
resets are not looked for; the crossings are left to the sign-off command.

===================================== ========= =======================
Netlist                               Exit code Result
===================================== ========= =======================
synthesized, as built                 0         equivalent
copy with one AND2 in ``u_cfg_regs``  1         not equivalent; the
changed to OR2                                  changed gate is named
===================================== ========= =======================

The second row shows that the check fails on a faulty netlist.

The first placed and stitched netlist of the layout flow (6,124 ``SDFH``
flops) was built from a synthesis whose RTL had changed by the time the check
ran. Against the newer RTL it ended without an answer (exit 2), with 5,103
points that differ, which the target reports as a failure. The same placed
netlist was then proved equal to the synthesized netlist it was built from, by
a job of the same keys with that netlist as reference, in 16 seconds; that
synthesized netlist had been proved equal to the RTL of its time.

Not checked: a placed netlist against the RTL it was built from, in one job,
which waits for the next layout run; and the ``shift`` mode, whose function is
the chains alone.
