First clock tree, route and layout sign-off
===========================================

The clock tree, routing, finishing, GDS and hand-off view stages ran on three
placed databases of the same day, each placed after changes to the RTL or the
constraints. Sign-off judged the timing, layout and deck groups on each of
them.

Memories on the register tree
-----------------------------

The first tree took the ten memories' clock pins off the clock port before
the tree was built and then tied each pin straight onto the nearest register
leaf net. The leaves were 8 to 42 um from the macros and one leaf took six
memory pins, so the memories were clocked far behind the registers:

::

  Clock core_clk
    405.8 source latency u_accumulator/gen_half[0].u_local/u_macro/rclk ^
   -160.6 target latency u_flush/held_data[73]$_DFFE_PP_/CLK ^

Each memory now gets a buffer of its own beside its clock pins, driven by the
net that feeds the nearest leaf buffer, so that it sits at about the depth of
the registers around it. On the first placement that halved the hold buffers
(3,612 to 1,792 after the tree). On the third placement three versions of
that buffer were routed and extracted, with the register clock at a mean of
about 176 ps at SS:

=============================== ============= ============= =============
Memory clock buffer             Leaf's cell,  Leaf's cell,  BUFx16f,
                                at the pins   at the leaf   at the pins
=============================== ============= ============= =============
Memory clock arrival, SS (ps)   202 to 225    200 to 227    191 to 208
Hold buffers, tree and route    2,631         2,941         2,138
Setup WNS after routing (ps)    40.6          40.6          53.3
Hold WNS after routing (ps)     10.2          9.8           9.6
=============================== ============= ============= =============

The BUFx16f version was kept. It brings the memories closest to the register
tree, needs the fewest hold buffers and leaves the most setup slack. The slacks in this table are the flow's own extracted
figures, not sign-off's.

Memory pin access
-----------------

The first detailed route ended with 777 markers, all on M4 and M5 at the pin
columns of the westmost and eastmost accumulator macros. The router had
dropped vias onto the 24 nm pin squares, and their M4 enclosure reached the
macro's supply stripes 48 nm inside the edge (shorts with VDD and VSS,
end-of-line and corner spacing). Trial routes that moved the eastmost macro
by 0.162 um cleared its column, which tied the fault to where the pin column
falls on the M5 tracks.

The route stage now puts M3 and M5 routing blockages over every memory pin
column during detailed routing, so pins are entered on M4 from the channel,
and removes them before the database is written. The markers fell from 777
to 12, and detailed routing from 49 s to 9 s.

The 12 that remain lie between the obstructions of the two macros of each
back-to-back accumulator pair, which the floorplan places 10 nm apart on
M1 to M3, where the spacing rule is 18 nm. No net is involved, and the route
stage counts them apart from the router violations. A trial with the east
macro of each pair one site further east removed them, but only a floorplan
change can keep the power grid's macro vias on the moved macros.

Slew behind a hold buffer
-------------------------

On the third placement sign-off found one slew over the limit::

  fail slew/func/SS: 1 pins over; worst hold8066/Y 0.6116 ns (at most 0.32)

Hold repair on the global routes had put a BUFx2 in front of 16 write-mask
pins of an accumulator macro, after the stage's only limit repair. The route
stage now repairs limits and then setup once more after hold repair. The same
placement then routed with no slew or capacitance violation, and the flow's
own extracted figures stayed at 53.4 ps of setup and 9.6 ps of hold slack.
Repairing limits after hold repair at the clock tree stage as well was tried
and dropped, because it cost 56 ps of setup at that stage for no gain.

Results
-------

========================================= ========== ========== ==========
Figure                                    First      Second     Third
========================================= ========== ========== ==========
Clock tree sinks, core_clk                6,118      6,120      6,489
Clock buffers, core_clk                   276        234        298
Tree latency, SS estimate (ps)            180 to 187 185 to 191 187 to 197
Hold buffers, tree and global route       1,792, 623 1,734, 226 1,797, 341
Global route overflow                     0          0          0
Router markers on nets                    0          0          0
Router markers between macros             12         12         12
Setup WNS, func, SS (ps)                  -11.9      37.9       56.4
Hold WNS, func, FF (ps)                   8.4        6.9        9.1
Clock skew, sign-off (ps)                 14.3       16.4       22.2
Cell area (um2)                           5,951      5,940      6,101
Sign-off groups that fail                 slack, ir, ir, sdc    ir
                                          sdc
========================================= ========== ========== ==========

On the first two placements each memory clock buffer was a copy of its leaf's
cell, and on the third it was BUFx16f. Slacks, skew and area are sign-off's.
On the third placement shift mode has 202 ps of setup and 26.5 ps of hold
slack at SS.

The setup miss of the first placement is the ``STALLS`` counter, a 32-bit
increment of ``ing_tvalid`` in the cycle it arrives, which no longer fails
on the later RTL::

  fail setup/func/SS: -0.011855 ns (at least 0), ing_tvalid to
  u_cfg_regs/stalls[31]$_SDFF_PP0_/D; 4 of 13591 endpoints miss

On the first two placements the static drop could not be computed, since the
bump feed points of the sign-off configuration lay on no M9 strap of their
net::

  error drop/VDD: power.sources: ['M9', 2.0, 12.0] lies on no wire of VDD

On the third placement the straps pass under the bumps, VDD holds 2% and VSS
does not::

  fail drop/VSS: 2.7956 % (at most 2), 19.6 mV at
  u_accumulator/gen_window[0].gen_half[0].gen_part[0].u_ram/u_macro (13.252, 81.36)

The ``sdc`` failure of the first two placements was an input delay on
``core_rst_n`` that no port entry of the configuration bounded.

Not checked here
----------------

A whole sign-off run on the third layout passed the bench on the final netlist
(``gatesim``) and every layout and timing group but ``ir``. Its ``equiv`` and
``rtl`` failures compare the routed netlist with a synthesized netlist and RTL
that had changed again after the third placement (256 and 530 registers
without a partner), so they do not judge this layout. The ECO stage ran on the
first and the third routed designs as a test of the script. On the third it
added 9 hold buffers, rerouted 18 nets with no router violation and left the
slacks as they were. ASAP7 has no antenna rules, so the antenna check and
repair have never acted. The deck check draws 38 of the die's 187 windows of
10 um.
