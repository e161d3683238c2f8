Timing models and abstract against the final layout
===================================================

Run ``views-check``: ``make views-check`` on the final layout
(``build/backend/final.v``), with the sign-off parasitics of run ``release``
(``build/signoff/release/parasitics/SS.spef`` and ``FF.spef``), holds the
committed views to that layout. It timed the netlist in four OpenROAD sessions
side by side, one for each corner and parasitics file, in 6 minutes (each
session 345 to 369 s, 0.8 GB), and then compared. On the views of release
1.0 it exited 1: the pins of the abstract, the models, the netlist, the pin
order and both constraint files agree, and the outline equals the DEF's die,
but 93 of 13,368 timing arcs stood beyond their allowance, all of them
pessimistic. The writer was then mended for the cause of 24 of them, and on
the models written again it still exits 1, with the 69 arcs that are left.
``make views-check-cases`` passed (14 s): the check rejected a slow model with the
setup arc of ``egr_tready`` moved 1 ns later and an abstract with ``cfg_req``
renamed, each with exit 1 and its own message, and the committed views give
neither message.

Method
------

Each session reads the libraries as the layout flow does (the SS cells, or
the same names at FF, and the memories' typical views), the netlist and one
parasitics file, and the hand-off constraints of mode ``func`` without their
port delays, drivers and loads. Clock uncertainty is set to 0, and the
derates stay. Every input, the clocks included, gets a 20 ps transition and
every output 5 fF, the operating point of the integration notes (section Port
timing), and then 80 ps and 46.08 fF, which lie on the grid of every table of
both models, so that the second point compares without interpolation. Each
port keeps the clock of its hand-off delays.

============================ ==================================================
Figure                       Measurement
============================ ==================================================
setup, hold of an input      input delay 0 at that input alone, worst path end
                             of each path group from its rising and from its
                             falling edge: setup = period - slack (setup and
                             recovery), hold = -slack (hold and removal)
clock to output, late, early output delay 0 and no input delays, arrival of the
                             worst late and early path from the registers, for
                             a rising and a falling output
reset to output              every input and output that a path joins
                             (``core_rst_n`` to ``ing_tready``, ``dsc_ready``
                             and ``egr_tvalid``, ``cfg_rst_n`` to ``cfg_ack``),
                             arrival with input delay 0
============================ ==================================================

The model side reads both Liberty files with the reader of
``scripts/liberty_ports.py`` and interpolates each table bilinearly at the same
points. What the models include was found from full measurements with and
without the derates, on both parasitics files, and from a few pins timed with
the clock uncertainty kept:

============================ ========================================================
Item                         In the models
============================ ========================================================
clock insertion delay        yes, setup and hold count from the clock pin
clock uncertainty            no, it would move setup by 27 ps and hold by 8 ps
5% OCV derates               in setup and hold, but not in clock to output and reset
                             to output, which match the layout without derates
                             within 0.9 ps at 20 ps and 5 fF on the writer's own
                             parasitics
memory derate                not seen, since no port's worst path meets a memory
driving cells                no, the writer strips them, and the tables run against
                             the pin's transition
============================ ========================================================

A global ``set_timing_derate`` derates cell and net delays but not timing
checks, so a top level that applies the hand-off derates to the block's cell
completes the models exactly. The check therefore scales the models' delay
arcs by the constraints' 1.05 (late) and 0.95 (early) before comparing.

Tolerance
---------

Each arc is allowed the sum of four terms:

- The extraction shift, measured in every run by timing the layout a second
  time on ``build/backend/final.spef``, the flow's own extraction, which the
  writer read. Sign-off's extraction has 9% less capacitance (median over the
  nets) and 2% more resistance. The shift reaches 32.1 ps (SS) and 14.6 ps (FF)
  on the register port inputs.
- The interpolation bound ``|f''| (p - a)(b - p) / 2`` of each table, with
  ``f''`` from the table's second differences. It is 0 at 80 ps and
  46.08 fF and for every setup and hold table, and at most 0.83 ps elsewhere.
- The agreement of the writer's timer with OpenSTA on the same parasitics and
  constraints: the setup and hold reports of the finish stage
  (``build/backend/reports/final_*``), timed again in OpenSTA, gave slacks
  within 9.6 ps at SS (a path delay bound inside the register port) and 2.2 ps
  at FF over 103 paths. The five reset paths from port to port were left out
  (29.5 ps apart), since the two timers count their output delays from the
  reference pin apart, while their model arcs agree within 0.7 ps at 20 ps
  and 5 fF. This term
  is taken as 10 ps (SS) and 2.5 ps (FF), rounded up to the next half
  picosecond.
- 0.005 ps for the models' two decimals.

Results
-------

Worst model minus layout in ps, over both points, for the models written
with the fix below. A positive figure means a later or tighter model:

=============== ==================== ======= =========
Pin group       Check                SS      FF
=============== ==================== ======= =========
ingress         setup                +5.56   +3.23
ingress         hold                 -3.13   -2.03
ingress         clock to output      +4.24   +2.45
descriptor      setup                +4.30   +2.43
descriptor      hold                 -4.38   -2.40
descriptor      clock to output      +5.45   +3.15
egress          setup                +1.64   +1.18
egress          hold                 -3.13   -1.52
egress          clock to output      +15.51  +7.63
core reset      setup                +1.76   +0.98
core reset      hold                 -3.12   -1.92
core reset      reset to output      +4.55   +3.08
register port   setup                +32.00  +14.64
register port   hold                 -28.07  -13.16
register port   clock to output      +21.06  +9.15
register port   reset to output      +1.91   +1.86
scan            setup                +12.93  +6.05
scan            hold                 -11.92  -5.66
scan            clock to output      +13.58  +6.62
=============== ==================== ======= =========

The arcs beyond their allowance on the models of release 1.0, from
``build/views_check/report.txt``::

  beyond: SS 20 ps 5 fF: cfg_wdata[25] setup rise cfg_clk: pessimistic, model 293.64,
    layout 251.99, difference +41.65, allowance 36.95 (extraction -26.95, interpolation 0.00)
  beyond: FF 80 ps 46.08 fF: egr_tdata[7] late rise core_clk: pessimistic, model 289.69,
    layout 282.06, difference +7.63, allowance 7.38 (extraction -4.87, interpolation 0.00)

- 24 arcs on seven register port inputs (``cfg_addr[1]``, ``cfg_addr[3]``,
  ``cfg_addr[4]``, ``cfg_wdata[3]``, ``cfg_wdata[10]``, ``cfg_wdata[13]``,
  ``cfg_wdata[25]``), setup from the rising and hold from the falling edge,
  10 at SS and 14 at FF.
- 69 late arcs at FF and 46.08 fF, 66 of them for a rising output, namely the
  clock to output of 64 egress outputs and of ``dsc_ready``, and ``core_rst_n``
  to ``dsc_ready``, each 0.46 ps or less beyond its allowance.

Cause
-----

With the writer's own parasitics the register port inputs still differ by up
to 21.1 ps (SS). On ``cfg_wdata[13]`` the difference lies in one arc, the AO32
gate ``u_cfg_port/_125_`` from ``A2``: the writer's timer gives it 84.6 ps late
and 39.5 ps early, and OpenSTA 66.3 ps and 60.4 ps, at the same input slew
(201 and 150 ps) and load. The same signal drives two inputs of that gate, and
the writer's timer treats such inputs as switching together, where sign-off's
timer takes one input at a time. Both models were written again in a scratch
session with that setting off, from the same database, parasitics and
constraints. They changed 136 (SS) and 117 (FF) input arcs and no output arc,
and they match the layout on the writer's parasitics within 0.31 ps on every
input:

========================================== ================ =================
Figure                                     Release 1.0      With the fix
========================================== ================ =================
arcs beyond the allowance, SS              10               0
arcs beyond the allowance, FF              83               69
register port setup, SS / FF (ps)          +41.65 / +19.29  +32.00 / +14.64
register port hold, SS / FF (ps)           -27.77 / -13.08  -28.07 / -13.16
inputs against the writer's parasitics,    +21.09 / +12.64  +0.31 / -0.22
worst, SS / FF (ps)
========================================== ================ =================

The setting is a command of the place-and-route tool, so it stands in the
timer settings of the views stage in the tools folder, which
``flow/views.tcl`` now sources after it reads the parasitics. ``make views``
wrote both models again in 14 s. They are equal byte for byte to the trial
models, the other six committed views did not change, and the check gives the
figures of the table above. Both models were copied into ``views/``.

The 69 FF arcs come from the last stage of each output. At 46.08 fF the
writer's timer gives the output buffer of ``egr_tdata[7]`` 3.0 ps less and the
wire from it to the port 5.5 ps, where OpenSTA gives that wire 0.0 ps, while
the path up to the buffer's input agrees within 0.1 ps::

  sign-off's timer  46.08   79.49   48.00  286.93 ^ output4631/Y (BUFx3_ASAP7_75t_SL)
                            79.49    0.00  286.93 ^ egr_tdata[7] (out)
  writer's timer    46.27   85.48   44.98  283.97 ^ output4631/Y (BUFx3_ASAP7_75t_SL)
                            86.48    5.49  289.46 ^ egr_tdata[7] (out)

The writer's timer puts the port's load behind the resistance of the wire and
the vias up to the pin, while sign-off's gives that wire no delay. No setting
of the writer was found for it, so these 69 arcs stay listed as a miss of the
check, each at most 0.46 ps beyond its allowance and on the safe side for
setup at the DPU.

Within their allowance, the early clock-to-output arcs stand up to 18.3 ps
(SS) and 8.0 ps (FF) later than the layout (``cfg_rdata[23]``), because the
writer's parasitics are slower than sign-off's. A hold check at the DPU's
registers that these outputs feed is that much optimistic.

Not checked
-----------

The clock pins' arcs (clock tree paths, minimum period, pulse width), mode
``shift``, which has no model, and the TT corner. Transitions and loads other
than the two points. Pin capacitances and limits of the models, the abstract's
obstructions and supply geometry beyond the pins' names and use, and the scan
chain files. The writer leaves out path exceptions given with ``-to``, and no
port arc showed an effect of that. The timer agreement of the tolerance comes
from one comparison of the finish reports, run once and not part of the
check.
