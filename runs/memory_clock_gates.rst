Memory clock gates and the VSS drop
===================================

After the grid rework (``pdn_ir.rst``) the whole sign-off of the frozen
outline (run ``int2``, commit 1293c6a) still missed the drop limit on VSS::

  FAIL  ir           1 of 2 items passed
          fail drop/VSS: 2.2243 % (at most 2), 15.6 mV at
          u_accumulator_gen_window_0__gen_half_0__gen_part_0__u_ram_u_macro_clock5090 (7.398, 96.66)

Cause
-----

The power check gave 100.9 mW on the sustained workload at TT, 80 mW of it in
the ten memories. Their Liberty charges internal energy on every edge of every
clock pin, about 3 mW a pin at 1.125 GHz and 56 mW for the 18 pins, and
sign-off adds the specification's macro estimates on top. The memories stand
along the north edge, between the VSS feed points, and the M8 and M9 mesh was
already at its width limit, so more metal moved the drop by no more than 0.15
points in five trials. Yet each accumulator macro is read or written only
while its window half is updated or flushed.

Fix
---

Every memory clock pin now sits behind a clock gate of the project's wrapper
(ICGx1, ``scan_en`` on its test enable), enabled by the same registered
signal that drives the macro's read enable, write enable or chip enable. In
the workload run an accumulator's read clock toggles on 17% and its write
clock on 23% of the core edges, and the profile store's on 1%. The bench,
the four-state simulator, coverage and mutants pass as before, and the
clock-tree stage needed no change: the gates join the register tree as
ordinary sinks.

Results
-------

=========================== ================= =================
Figure                      ``int2`` (before) ``int3`` (after)
=========================== ================= =================
workload power, TT          100.9 mW          56.1 mW
memory power                80.4 mW           36.2 mW
drop, VDD                   1.40%             0.76%
drop, VSS                   2.22%             0.96%
setup slack, func, SS       +34.9 ps          +45.5 ps
hold slack, FF              +9.1 ps           +9.4 ps
clock gates                 16                34
=========================== ================= =================

All figures are sign-off's. The memories' power comes only from their typical Liberty
and the specification's estimates, so the drop figures are estimates too.
