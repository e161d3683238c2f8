Building and testing
====================

``lrc_updater`` is built by make from its own checkout. Every result goes
into ``build/GRADE/`` and is never committed.

Tools
-----

The project needs the machine's ``signoff`` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, ImageMagick (for the pictures), Python 3 with
pytest, and the four tools listed in ``tools/README.rst``, which also says
which tool runs each step. The ASAP7 platform is used in place from
``$FLOW_HOME/platforms/asap7``. ``.ci/run`` installs pytest and stops before
the first check if ``verilator``, ``yosys``, ``openroad``, ``signoff``,
``make``, ``tclsh``, ``bc``, ``patch`` or ``timeout`` is missing.

Speed grades
------------

Every target takes ``GRADE=g1125`` (the default, core clock 888.8 ps) or
``GRADE=g1250`` (800 ps) and works in ``build/GRADE/``. Sign-off takes the
grade as ``-D grade=GRADE``. ``THREADS`` (8 unless given) is the number of
threads that each sign-off run takes.

Landing checks
--------------

``bash .ci/run`` is the test command of every landing. It runs ``make ci``,
which took 2,225 s at 8 threads for both grades and the compact derivative
(a fresh clone with an empty ``HOME`` at commit 844c6ac, on a machine shared
with a release run). Each mutant removes its simulator build once it is
judged, because 26 builds of about 150 MB each once filled the landing
machine's disk.

``make ci`` runs, for each grade:

- the sign-off groups ``lock``, ``design``, ``bench``, ``coverage`` and
  ``mutants``,
- the power-recovery bench and the power check,
- the reference model's tests,
- synthesis to the spare stage, the floorplan check, the equivalence of the
  placed netlist with the RTL and the early sign-off of the placed design,
- the register tests of ``STALLS``, ``ERROR`` bit 6 and ``REVISION`` on the
  RTL and their own mutants (``make revision-ci``).

Then, for the compact derivative (``make compact-ci``): synthesis in its own
build folder, the flow to the spare stage, the floorplan check, the
equivalence of the placed netlist with the RTL and the early sign-off of the
placed design.

Sign-off
--------

``make signoff`` runs ``make layout``, the whole sign-off with ``--release``,
the sparse-workload IR run, the project's own checks (floorplan, scan shift
with the spare flip-flops left out by their prefix, as many as the spare stage
reports, and without the prefix, where it must fail on them alone; four-state
reset, Vt mix, the abstract against ``g1125``'s, the README's tables, the
register tests on the RTL, the synthesized and the routed netlist, and their
own mutants), every own check's bad inputs (``make own-cases``), the views
check and its bad inputs. For ``g1125`` it then runs ``make compact-signoff``
on whatever the step before gave, and every step is in the exit status.
``make compact-signoff`` builds the derivative in ``build/g1125-compact/`` and
runs its sign-off with ``--release``, the sparse run, its own checks
(floorplan, scan shift as above, four-state reset, Vt mix, the abstract by pin
rank against ``g1125``'s), their bad inputs, the views check and its bad
inputs.

Revisions 1 and 2 were ECOs on release 1.4's and revision 1's layouts. Their
scripts, patches and configurations stay in the tree (``eco/``,
``mk/eco_r1.mk``, ``mk/eco_r2.mk``, ``mk/r1_scan.mk``, ``flow/eco_r1.tcl``,
``flow/eco_r2.tcl``, ``scripts/eco_r2_find.py``, ``signoff/eco_r1.toml``,
``signoff/eco_r2.toml``, ``tests/r1/run_cases.sh``, ``tests/r2/run_cases.sh``),
but the Makefile includes none of them and CI runs none. They build and sign
off release 1.4 and revisions 1 and 2 from a checkout of commit 4d6826d
(release 1.8), as ``runs/releases.rst`` describes. Their configurations list
the testbench's ``flush`` and ``reset_core`` runs as open in ``tb/pending``,
because those revisions keep the two faults that revision 3 mends.

Targets
-------

Design and layout
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make bench``, ``make bench4``
     - the testbench's twelve runs in Verilator and in the four-state
       simulator, at the grade's period
   * - ``make model``, ``make model-test``
     - the Murphi models (outside CI) and the reference model's tests
   * - ``make bench-power``, ``make bench-power-cases``
     - the power-recovery bench (review rows P1, P2 and P4, and the gated
       counters), and its planted faults
   * - ``make power-check``, ``make power-check-case``,
       ``make power-mutants``
     - both benches under a checker of the read-skip rule and of every kind of
       clock gate, its planted fault, and the own mutants on the skip flag and
       the gate enables
   * - ``make skip-count``
     - the share of beats that skip their accumulator read on the full-encode
       and sparse workloads
   * - ``make power-breakdown RUN=...``
     - a sign-off run's power by group and unit
   * - ``make views-compare``, ``make views-compare-case``
     - the built models' port arcs and clock tree paths against release 1.3's,
       and its bad input
   * - ``make layout``
     - everything from synthesis to GDS and the hand-off views
   * - ``make extract``
     - the hand-off extraction of the final layout, made as sign-off's is;
       the views stage writes the SPEF and both timing models from it
   * - ``make grade-trial``
     - ``g1125``'s signed-off layout timed under ``g1250``'s constraints,
       failing endpoints by class
   * - ``make picture``
     - the picture of the final routed layout
   * - ``make clock-figures``, ``make worst-paths``
     - insertion delay and skew at SS and FF, and the worst path of each mode
       and port budget, from a sign-off run's database and parasitics
   * - ``make drc-windows DRC_RUNS=...``
     - the windows of the die that the deck check drew over several sign-off
       runs (with ``VARIANT=compact``, the derivative's run ``record`` and
       its ``drc_seedN`` runs)
   * - ``make undrawn-windows``, ``make undrawn-windows-case``
     - the windows that no run drew, from the map committed as
       ``runs/figures/GRADE/drc_windows.txt`` (``compact`` for the
       derivative), with the region that covers most of each and its count of
       signal wire shapes in the final DEF; and its bad input, a map one
       column short
   * - ``make readme-tables``, ``make readme-tables-case``
     - every pipe table of the README renders as a table with all its rows,
       by markdown-it with the GitHub table rule (the system Python's
       ``python3-markdown-it``); and its bad input, a delimiter row of one
       cell too many
   * - ``make liberty-ports``
     - setup, hold and clock-to-output of the timing models by interface
   * - ``make views-check``, ``make views-check-cases``
     - the hand-off SPEF against sign-off's, net by net; the timing models
       against the final netlist and sign-off's parasitics at SS and FF, pin
       by pin and by direction; the pins of every view against each other;
       the check's bad inputs

Register tests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make revision-tests``, ``make revision-tests-netlist``,
       ``make revision-tests-synth``
     - the tests of ``STALLS`` saturation, clears and resets at saturation,
       the wrapping counters (``tests/r1``), ``ERROR`` bit 6, bits 5 to 0,
       the read data and ``REVISION`` (``tests/r2``), on the RTL, on the
       routed netlist and on the synthesized netlist (``make r1-tests``,
       ``make r2-tests`` and their ``-netlist`` and ``-synth`` forms run one
       set)
   * - ``make revision-mutants``
     - the own mutants of those registers (``tests/mutants/r1_*`` and
       ``r2_*``), each planted in a copy of the RTL
   * - ``make revision-ci``
     - ``revision-tests`` and ``revision-mutants``, for CI

Hand-off views
--------------

The hand-off views for integration are committed in ``views/``, one folder a
layout (``views/g1125``, ``views/g1250``, ``views/g1125-compact``).
Each holds the abstract LEF, the SS and FF timing models, the pin order, the
hand-off constraints of each mode, and the scan chain list and order.
Sign-off holds them equal to the ones that ``make views`` rebuilds. The
integration notes describe them for the DPU top level and say what changes
in each release (models, SPEF, netlist, GDS and scan chains, but not the
abstract or the pins). The netlist, parasitics and GDS are built by make and
never committed.
