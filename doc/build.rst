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
which takes about 18.5 minutes at 8 threads for both grades and the compact
derivative (a fresh clone with an empty ``HOME`` at commit db06b86, 1,108 s;
1,036 s without the derivative at commit d1b27ae). Each mutant removes its
simulator build once it is judged, because revision 1's 26 builds of about
150 MB each once filled the landing machine's disk.

``make ci`` runs, for each grade:

- the sign-off groups ``lock``, ``design``, ``bench``, ``coverage`` and
  ``mutants``,
- the power-recovery bench and the power check,
- the reference model's tests,
- synthesis to placement, the floorplan check, the equivalence of the placed
  netlist with the RTL and the early sign-off of the placed design,
- revision 2's ``design``, ``bench`` and ``coverage``, its tests on the
  twice-patched RTL and its own mutants.

Then, for the compact derivative (``make compact-ci``): revision 2's synthesis
in its own build folder, the flow to the spare stage, the floorplan check, the
equivalence of the placed netlist with the twice-patched RTL and the early
sign-off of the placed design. No earlier configuration's step moved out of
CI for it.

Revision 1's mutants run in ``make signoff``.

Sign-off
--------

``make signoff`` runs ``make layout``, the whole sign-off with ``--release``,
the sparse-workload IR run, the project's own checks (floorplan, scan shift,
four-state reset, Vt mix, the abstract against ``g1125``'s), every own
check's bad inputs (``make own-cases``), the views check and its bad inputs.
It then runs ``make r1-signoff`` and ``make r2-signoff``, each on whatever the
step before gave, and for ``g1125`` ``make compact-signoff``, and every one is
in the exit status. ``make compact-signoff`` builds the derivative in
``build/g1125-compact/`` and runs its sign-off with ``--release``, the sparse
run, its own checks (floorplan, scan shift with the spare flip-flops left out
as many as the spare stage reports, four-state reset on the twice-patched
sources, Vt mix, the abstract by pin rank against release 1.4's), their bad
inputs, the views check and its bad inputs. Release 1.4 and
revision 1 are built by the head too: ``make layout`` and ``make r1-layout``
rebuild their layouts byte for byte (``build/GRADE/backend/``,
``build/GRADE/eco_r1/``).

Targets
-------

Design and release 1.4's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Revision 1
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make r1-rtl``, ``make r1-synth``
     - the patched copy of the RTL for revision 1 in ``build/GRADE/r1/rtl``,
       and its synthesis by release 1.4's script
   * - ``make r1-eco``, ``make r1-layout``
     - the revision 1 ECO on release 1.4's final database of the grade, then
       its GDS, hand-off extraction and views, in ``build/GRADE/eco_r1``
   * - ``make r1-signoff``
     - revision 1's layout, its sign-off with ``--release`` and its
       sparse-workload run (``signoff/eco_r1.toml``), its own checks (scan
       shift with and without the spare prefix, the tests on RTL and netlist
       with their bad inputs, own mutants, Vt mix, the abstract against
       release 1.4's), the views check and its bad inputs
   * - ``make r1-tests``, ``make r1-tests-netlist``, ``make r1-tests-cases``,
       ``make r1-mutants``
     - revision 1's tests (saturation by deposit, clears and resets at
       saturation, wrapping counters, ``REVISION`` and ``ID``) on the patched
       RTL and on a netlist, on release 1.4's design (must fail), and the own
       mutants on the saturation mask and the revision read
   * - ``make r1-base-equiv``
     - release 1.4's final layout against the patched RTL; the equivalence
       must fail on the stall counter and ``read_data[0]`` alone
   * - ``make r1-drc-windows``, ``make r1-views-compare``,
       ``make r1-picture``, ``make r1-ir-estimate``
     - the deck check's windows that hold the ECO's cells and changed wires,
       the models against release 1.4's, the picture with the spares ringed,
       and the grid's drop bound on revision 1's layout

Revision 2
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - What it does
   * - ``make r2-rtl``, ``make r2-synth``
     - the twice-patched copy of the RTL for revision 2 in
       ``build/GRADE/r2/rtl``, and its synthesis by release 1.4's script
   * - ``make r2-find``, ``make r2-eco``, ``make r2-layout``
     - the nets that revision 2 needs, found by function in revision 1's
       netlist; the change in metal alone on revision 1's final database; its
       GDS, hand-off extraction and views, in ``build/GRADE/eco_r2``
   * - ``make r2-signoff``
     - revision 2's layout, its sign-off with ``--release`` and its
       sparse-workload run (``signoff/eco_r2.toml``), its own checks (scan
       shift with and without the spare prefix, the tests on RTL and netlist
       with their bad inputs, own mutants, Vt mix, the abstract against
       release 1.4's), the views check and its bad inputs
   * - ``make r2-tests``, ``make r2-tests-netlist``, ``make r2-tests-cases``,
       ``make r2-mutants``
     - revision 2's nine tests of ``ERROR`` bit 6, bits 5 to 0 and
       ``REVISION`` on the twice-patched RTL and on a netlist, on revision 1's
       design (must fail), and the 25 own mutants
   * - ``make r2-base-equiv``
     - revision 1's final layout against the twice-patched RTL, which must
       fail on ``errors[6]``, ``read_data[6]`` and the ``REVISION`` bits alone
   * - ``make r2-clock-figures``
     - clock arrivals against revision 1's, with the flag's leaf
   * - ``make r2-drc-windows``, ``make r2-picture``,
       ``make r2-views-compare``
     - the deck check's windows that hold the changed wires, the picture with
       the used clusters ringed, and the models against revision 1's

Hand-off views
--------------

The hand-off views for integration are committed in ``views/``, one folder a
grade and revision (``views/GRADE``, ``views/GRADE-r1``, ``views/GRADE-r2``).
Each holds the abstract LEF, the SS and FF timing models, the pin order, the
hand-off constraints of each mode, and the scan chain list and order.
Sign-off holds them equal to the ones that ``make views`` rebuilds. The
integration notes describe them for the DPU top level and say what changes
in each release (models, SPEF, netlist, GDS and scan chains, but not the
abstract or the pins). The netlist, parasitics and GDS are built by make and
never committed.
