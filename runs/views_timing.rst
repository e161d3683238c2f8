Timing models and abstract against the final layout
===================================================

Run ``views-check``: ``make views-check`` on the final layout
(``build/backend/final.v``, the layout of release 1.0), with the sign-off
parasitics of run ``release`` (``build/signoff/release/parasitics/SS.spef``
and ``FF.spef``), holds the committed views to that layout. The models are
those that the views stage writes from the hand-off extraction, which equals
sign-off's net for net (run record "Hand-off extraction"). The check timed
the netlist in four sessions side by side, OpenSTA at SS and FF on sign-off's
parasitics (314 and 338 s, 0.85 GB each) and the writer's own timer at SS and
FF on the hand-off parasitics (4 s each), and then compared.

It exits 1. The pins of the abstract, the models, the netlist, the pin order
and both constraint files agree, the outline equals the DEF's die, and 13,363
of 13,368 arcs lie within their allowance by direction; 5 reset-to-output
late arcs at 46.08 fF are optimistic beyond it by 0.11 to 0.59 ps, and are
listed in ``signoff/pending``. ``make views-check-cases`` passed (41 s).

Method
------

Each session reads the libraries as the layout flow does (the SS cells, or
the same names at FF, and the memories' typical views), the netlist and one
parasitics file, and the hand-off constraints of mode ``func`` without their
port delays, drivers and loads. Clock uncertainty is set to 0, and the
derates stay. Every input, the clocks included, gets a 20 ps transition and
every output 5 fF, the operating point of the integration notes (section Port
timing), and then 80 ps and 46.08 fF, which lie on the grid of every table of
both models, so that the second point compares without interpolation. After
each load is set the parasitics are read again: OpenSTA keeps each net's
reduced model from the first timing, and a later ``set_load`` does not reach
it (the sign-off command reads its SPEF after the constraints for that
reason). Each port keeps the clock of its hand-off delays. The writer's
sessions run the same script in the writer's timer, with the views stage's
timer settings.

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
points. The models' setup and hold arcs carry the constraints' 5% derates, and
their delay arcs are nominal (found on the models of release 1.0 from
measurements with and without the derates), so the check scales the delay
arcs by the constraints' 1.05 (late) and 0.95 (early) before comparing. Clock
uncertainty and the driving cells are in neither.

Allowance by direction
----------------------

An arc is optimistic where the model would let the DPU pass a path that the
layout fails: a setup or hold figure, or a late delay, below the layout's, or
an early delay above it. The other way it is pessimistic.

- Optimism may reach the timers' agreement, plus the table's interpolation
  bound and 0.005 ps for the models' two decimals. The agreement is measured
  in the same run: the largest gap between the writer's timer and OpenSTA
  over every arc of a check at a corner, at both points, on the same
  parasitics and constraints. It is the one term by which a model written by
  another timer can stand from sign-off's without a fault of the writer.
- Pessimism may reach a margin that the DPU can afford, plus interpolation and
  rounding. A pessimistic arc costs the DPU time on its side of a port path,
  or hold buffers, and never a missed path. The specification states every
  budget of a port path in steps of 10 ps for the core clock (360, 400, 430,
  450, 500 and 180 ps) and of 0.1 ns for the register clock (1.8 and 2.2 ns),
  and the DPU plans its side of each port in those steps. A model pessimistic
  by less than half a step leaves every such plan as it is: 5 ps for arcs of
  ``core_clk`` and 50 ps for arcs of ``cfg_clk`` (a reset-to-output arc takes
  its reset's clock).
- The interpolation bound ``|f''| (p - a)(b - p) / 2`` of each table, with
  ``f''`` from the table's second differences, is 0 at 80 ps and 46.08 fF and
  for every setup and hold table, and at most 0.83 ps elsewhere.

The timers' agreement in this run, the writer's timer minus OpenSTA, largest
gap in ps (``build/views_check/report.txt``):

====================== ============ ============ =====================================
Check                  SS           FF           Where (both corners, 80 ps, 46.08 fF)
====================== ============ ============ =====================================
setup                  +1.91        +1.71        ``cfg_req`` rise
hold                   +0.28        +0.20        ``cfg_wdata[0]`` / ``[20]`` fall
clock to output, late  -2.65        -2.66        ``dsc_ready`` fall
clock to output, early -2.50        -2.41        ``dsc_ready`` fall
reset to output, late  -2.36        -2.37        ``core_rst_n`` to ``dsc_ready`` fall
reset to output, early -2.41        -2.44        ``core_rst_n`` to ``dsc_ready`` fall
====================== ============ ============ =====================================

The delay gaps lie in the output buffer at 46.08 fF: on ``egr_tdata[5]`` at FF
the writer's timer gives ``output4609`` 42.00 ps and OpenSTA 43.72 ps, for the
same slew at its input; the wire after it agrees (4.651 and 4.658 ps).

The wire from an output buffer to its port
------------------------------------------

Release 1.1's record said that OpenSTA gives this wire no delay at 46.08 fF,
where the writer's timer gave it 5.5 ps. The SPEF settles it. On
``egr_tdata[7]`` the net runs from ``output4631/Y`` through resistors of 37.1,
44.8 and 34.5 ohm to the port, 116.3 ohm in all, so R times the load is
116.3 ohm x 46.08 fF = 5.36 ps, 5.63 ps with the 1.05 late derate; on
``egr_tdata[5]``, 97.0 ohm and 4.47 ps (4.70 derated). Timed with the load set
before any timing, OpenSTA gives the ``egr_tdata[5]`` wire 4.658 ps at FF, and
the writer's timer 4.651 ps. OpenSTA's 0.000 ps came from the check's own
script, which set the second load after timing the first without reading the
SPEF again; with the load set so, OpenSTA gave ``egr_tdata[7]`` 0.000 ps and a
total capacitance of 46.080 fF, the wire's own 0.16 fF missing. Both timers
are right about the wire, and a flat run of the DPU, whose loads hang behind
this resistance, gives it the same delay. The check now reads the SPEF again
after each load.

Results
-------

Worst optimistic / worst pessimistic model-against-layout figure of each pin
group, in ps, at 20 ps and 5 fF and at 80 ps and 46.08 fF ("-": no arc on that
side). Inputs are judged by setup and hold, outputs by their delay arcs, and a
reset-to-output arc belongs to its reset's group:

============== ====================== ============= ============= ============= =============
Pin group      Check                  SS 20/5       SS 80/46.08   FF 20/5       FF 80/46.08
============== ====================== ============= ============= ============= =============
ingress        setup                  0.01 / 0.10   - / 0.11      0.04 / 0.07   0.03 / 0.07
ingress        hold                   0.11 / 0.09   0.12 / 0.08   - / 0.11      - / 0.09
ingress        clock to output, late  0.21 / 0.01   2.14 / -      0.10 / 0.04   2.11 / -
ingress        clock to output, early - / 0.75      - / 2.41      - / 0.46      - / 2.15
descriptor     setup                  - / 0.11      - / 0.12      0.06 / 0.02   0.05 / 0.02
descriptor     hold                   0.02 / 0.06   0.03 / 0.05   0.01 / 0.08   0.01 / 0.07
descriptor     clock to output, late  0.23 / -      2.58 / -      0.08 / -      2.64 / -
descriptor     clock to output, early - / 0.75      - / 2.90      - / 0.30      - / 2.65
egress         setup                  - / 0.06      0.03 / 0.03   0.05 / -      0.02 / -
egress         hold                   0.10 / -      0.12 / -      0.01 / 0.02   - / 0.04
egress         clock to output, late  0.45 / 0.51   2.22 / 0.38   0.18 / 0.20   2.06 / 0.40
egress         clock to output, early - / 0.78      - / 2.41      - / 0.53      - / 2.18
core reset     setup                  - / 0.04      - / 0.06      0.04 / -      0.04 / 0.00
core reset     hold                   0.01 / 0.08   0.01 / 0.08   - / 0.06      - / 0.05
core reset     reset to output, late  0.44 / -      2.96 / -      0.24 / -      2.85 / -
core reset     reset to output, early - / 0.57      - / 2.85      - / 0.37      - / 2.67
register port  setup                  0.30 / 0.31   0.29 / 0.23   0.14 / 0.15   0.17 / 0.10
register port  hold                   0.21 / 0.27   0.16 / 0.28   0.12 / 0.18   0.09 / 0.20
register port  clock to output, late  0.06 / 0.49   1.64 / 0.59   - / 0.30      1.38 / 0.31
register port  clock to output, early 0.10 / 0.89   0.05 / 1.73   - / 0.26      0.06 / 1.56
register port  reset to output, late  0.12 / -      1.66 / -      0.05 / -      1.57 / -
register port  reset to output, early - / 0.14      - / 1.52      - / 0.07      - / 1.48
scan           setup                  0.18 / 0.18   0.16 / 0.16   0.12 / 0.11   0.13 / 0.11
scan           hold                   0.21 / 0.17   0.21 / 0.15   0.04 / 0.11   0.02 / 0.13
scan           clock to output, late  0.04 / 0.53   1.30 / 0.90   0.08 / 0.56   1.47 / 0.65
scan           clock to output, early - / 0.62      - / 1.72      0.05 / 0.43   0.13 / 1.57
============== ====================== ============= ============= ============= =============

The five arcs beyond their allowance, from ``build/views_check/report.txt``::

  beyond: SS 80 ps 46.08 fF: dsc_ready through_late fall core_rst_n: optimistic by 2.96,
    model 219.16, layout 222.12, writer's timer 219.76, allowance 2.37
  beyond: FF 80 ps 46.08 fF: dsc_ready through_late fall core_rst_n: optimistic by 2.85,
    model 130.61, layout 133.46, writer's timer 131.09, allowance 2.38
  beyond: SS 80 ps 46.08 fF: dsc_ready through_late rise core_rst_n: optimistic by 2.80,
    model 224.37, layout 227.17, writer's timer 225.07, allowance 2.37
  beyond: FF 80 ps 46.08 fF: dsc_ready through_late rise core_rst_n: optimistic by 2.60,
    model 126.57, layout 129.17, writer's timer 127.01, allowance 2.38
  beyond: SS 80 ps 46.08 fF: ing_tready through_late fall core_rst_n: optimistic by 2.48,
    model 318.10, layout 320.58, writer's timer 318.69, allowance 2.37

On each, the writer's timer stands 2.4 ps below OpenSTA, in the output buffer
as above, and the model a further 0.4 to 0.7 ps below the writer's own timer.
That second part is the same at 20 ps and 5 fF and with the derates off
(``core_rst_n`` to ``dsc_ready`` rise at FF, nominal: model 85.43 ps, writer's
timer 85.95 ps), so it lies in how the writer builds the reset-to-output arcs;
the writer has no setting for it. These arcs are optimistic for setup at the
DPU by at most 2.96 ps, and only towards heavy loads.

Two trials on the same database, parasitics and constraints, in scratch
sessions, found no remedy. The writer's FF model written without the
constraints' 5 fF output load, or without their derates, has the same
reset-to-output tables to the last digit. OpenSTA's own model writer
(``write_timing_model`` in OpenROAD) writes these arcs as tables of the load
alone, with no transition axis: ``core_rst_n`` to ``dsc_ready`` rise at FF
reads 82.04 ps at 5 fF and 111.16 ps at 46.08 fF, against 85.66 and
123.02 ps of the layout with the late derate taken out, so it is at least
3.6 ps optimistic and was not taken.

Against release 1.1
-------------------

Release 1.1's models were written from the place-and-route tool's extraction,
and its check allowed the extraction shift in both directions. Reading the
sign-off extraction moved the worst figures so (ps, model minus layout, the
worst by magnitude over both points, as release 1.1's record gave them):

================================= ================ =================
Figure                            Release 1.1      Now
================================= ================ =================
register port hold, SS / FF       -28.07 / -13.16  +0.28 / +0.20
register port setup, SS / FF      +32.00 / +14.64  +0.31 / -0.17
scan hold, SS / FF                -11.92 / -5.66   -0.21 / +0.13
egress clock to output, SS / FF   +15.51 / +7.63   -2.41 / -2.18
early ``cfg_rdata[23]``, SS / FF  +18.3 / +8.0     -1.51 / -1.43
arcs beyond the allowance         69               5
================================= ================ =================

A negative setup or hold figure and a positive early figure are optimistic; ``cfg_rdata[23]``'s early
arcs, 18.3 ps later than the layout before, are now 1.51 ps earlier. The 69
arcs of release 1.1 were late FF arcs at 46.08 fF, pessimistic by up to
7.63 ps against a layout timed without the wire to the port. Of them, the
egress outputs now stand within 2.06 ps optimistic and 0.40 ps pessimistic,
``dsc_ready`` 2.64 ps optimistic, and ``core_rst_n`` to ``dsc_ready`` is
among the five arcs beyond.

Bad inputs
----------

``make views-check-cases`` measures the layout once and runs the check on
the committed views and on each bad input (41 s):

============================== ==================================================== ======
Case                           Input                                                Exit
============================== ==================================================== ======
committed views                as committed                                         1
``views_check_arc_moved``      SS setup arc of ``egr_tready`` 1 ns later            1
``views_check_pin_renamed``    ``cfg_req`` renamed in the abstract                  1
hold, optimistic               FF hold of ``egr_tready`` (rise, ``core_clk``)       1
                               moved -0.275 ps, just beyond its optimistic bound
                               of 0.20 ps at 20 ps and 5 fF
hold, pessimistic              the same arc moved +0.235 ps, the same distance to   1, as
                               the pessimistic side                                 committed
hold, beyond the margin        the same arc moved +5.015 ps, just beyond the        1
                               pessimistic margin
``spef_compare_cap_raised``    hand-off SPEF with one net's capacitance raised      1
============================== ==================================================== ======

Each failing case gives its own message, which the committed views do not;
the pessimistic hold case gives no message for that arc and fails only on the
five arcs above, as the committed views do. The moves are worked out from the
committed run's arcs (``build/views_check/cases/committed_arcs.txt``), so
they follow the measured bound.

Not checked
-----------

The clock pins' arcs (clock tree paths, minimum period, pulse width), mode
``shift``, which has no model, and the TT corner. Transitions and loads other
than the two points. Pin capacitances and limits of the models, the abstract's
obstructions and supply geometry beyond the pins' names and use, and the scan
chain files. The writer leaves out path exceptions given with ``-to``, and no
port arc showed an effect of that.
