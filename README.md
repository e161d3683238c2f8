# Mbandaka-LRC

Mbandaka-LRC (`lrc_updater`) is the stripe updater of the storage DPU's local
reconstruction code. For each stripe offset it takes the new and old 16-bit
slices of 16 data chunks from a 512-bit AXI4-Stream, and accumulates their
deltas into global parities (GF(2^8) sums of coefficient times delta over all
lanes, polynomial 0x11D, four engines) and four local group parities, for two
open stripe windows of 256 offsets. A flush streams a window's dirty rows out
on a 128-bit AXI4-Stream. Profiles of coefficients and lane groups sit in an
SRAM that a register port on its own clock fills. The block is one flat hard
macro on ASAP7, closed for 1.125 GHz at SS, 0.63 V, 100 C, with ten SRAM
macros.

![layout](runs/layout.png)

The final routed layout (`make picture`), memories outlined: the eight
accumulators in four pairs along the north edge, the dirty-state memory east
of them, the profile store against the east edge, and the lane band and
engines along the south edge.

## Status

Release 1.5 is commit 1610b84. It adds revision 1 of both speed grades,
built on release 1.4's taped-out layouts by a functional ECO: `STALLS`
saturates at 0xFFFFFFFF, a read-only `REVISION` register at 0x15 reads 1, and
36 spare cell clusters (432 cells) and eight revision cells are placed for
later changes in metal alone. No cell of release 1.4's layout moves or is
removed (sign-off's `frozen`: 449 cells added, 0 moved, 0 removed, 0
resized). `rtl/` and `tb/` stay release 1.4's; the change is the patch
`eco/r1/revision1.patch`, the ECO stage is `flow/eco_r1.tcl`, and sign-off of
revision 1 is `signoff/eco_r1.toml` (configurations `lrc_updater-g1125-r1`
and `lrc_updater-g1250-r1`). One `make signoff` a grade from a fresh clone
with an empty build folder signed off release 1.4's layout and then revision
1, with `--release`:

```
SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS lrc_updater-g1125-r1: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS lrc_updater-g1250-r1: 31 passed; not applicable: antenna, levels, faults
```

Both targets exited 2, because the views check failed on the arcs
that `signoff/pending` lists (release 1.4: 30 for `g1125`, 16 for `g1250`;
revision 1: 30 and 12); every other step passed. A first run at commit
214aa9d gave the same figures; the landing CI of its record then ran out of
disk in revision 1's mutant runs, which commit 4f53f79 mends by removing each
mutant's simulator build once judged
([runs/release_1_5.rst](runs/release_1_5.rst)). The ECO, its figures, the
`dsc_valid` model fix and the equivalence failure of release 1.4's layout
against the patched RTL are in [runs/revision_1.rst](runs/revision_1.rst).

![revision 1](runs/layout_r1.png)

Revision 1 of `g1125` (`make r1-picture`), spare clusters ringed in yellow;
`g1250`'s is [runs/layout_g1250_r1.png](runs/layout_g1250_r1.png).

Release 1.4 is commit 7635d0c: power recovery on both grades
([runs/release_1_4.rst](runs/release_1_4.rst)).

| Release | Commit | What changed | Run record |
|---|---|---|---|
| 1.0 | 55ed395 | first release: signed-off layout, hand-off views, integration notes | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | e937455 | power and static drop judged at SS; timing models held to the layout by an own check, and written with the writer's timer taking gate inputs one at a time; integration notes on which views serve which use | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 3f1883a | hand-off SPEF and timing models from an extraction equal to sign-off's; views check allows model error by direction; same layout | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 5c5864d | speed grade `g1250` at 1.25 GHz on the same die and pins, beside `g1125` (release 1.2's layout byte for byte) | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | 7635d0c | power recovery on both grades: skipped accumulator reads and clock gates on the wide register banks, 44.1 and 45.6 mW on the full-encode workload against 54.3 and 56.4; same die, pins and abstract | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.5 | 1610b84 | revision 1 of both grades by a functional ECO on release 1.4's layouts: saturating `STALLS`, `REVISION` register, 432 spare cells; no start cell moved; release 1.4 still built and signed off first | [runs/release_1_5.rst](runs/release_1_5.rst) |

Release 1.4 is built by the head too: `make layout` and `make layout
GRADE=g1250` rebuild its layouts byte for byte (`build/GRADE/backend/`), and
the first half of `make signoff` signs them off. It also stays buildable from
its commit: `git checkout 7635d0c`, then `make signoff` and `make signoff
GRADE=g1250` with an empty build folder. Release 1.3 builds the same way from
commit 5c5864d.

The power recovery, its breakdown by group and unit before and after, and its
causes are in [runs/power_recovery.rst](runs/power_recovery.rst), the own
mutants on the skip flag and the gate enables in
[runs/power_mutants.rst](runs/power_mutants.rst), each grade's worst paths and
clock figures in `runs/figures/GRADE/`, the power, drop and model changes seen
by the DPU in [doc/integration.rst](doc/integration.rst), the hand-off
extraction in [runs/handoff_extraction.rst](runs/handoff_extraction.rst), and
the views check in [runs/views_timing.rst](runs/views_timing.rst).

RTL freeze: the RTL of commit 2f1a963. The outline was fixed at freeze
(`runs/floorplan_freeze.rst`) and is a goal of the sign-off (die area at most
15,833 um2): core 155.47 x 98.28 um, die 157.63 x 100.44 um. Changes after
freeze, each with its reason: the register port's hold-off after a
register-port reset (review row L1, commit a6dd73a); behind the grade
parameter, `g1250`'s descriptor ready flag for both outcomes
([runs/speed_grade_trial.rst](runs/speed_grade_trial.rst)); and in release
1.4 the skipped reads and the register clock gates, whose reasons come from
the breakdown of release 1.3 and whose rules are review rows P1 to P4.

The block comes in two speed grades of one source on the same die and pins:
`g1125` (core clock 888.8 ps) and `g1250` (800 ps). `make ... GRADE=g1250`
builds the faster one in `build/g1250/`, and sign-off takes it as
`-D grade=g1250`. Its layout is pictured in
[runs/layout_g1250.png](runs/layout_g1250.png).

Targets of revision 1, from the release runs `r1_release` and `r1_ir_sparse`
of release 1.5 (equal to the working build's recording runs), with release
1.4's release runs in parentheses:

| Target (specification) | Limit | `g1125` | `g1250` |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` | pass, 31 passed with `lock` (pass, 30) | pass, 31 passed with `lock` (pass, 30) |
| frozen start: release 1.4's final layout | no start cell moved or removed; placement, clock tree, pins, pin order, outline kept | 0 moved, 0 removed, 0 resized, 449 added, 122 nets rerouted; the 36 spare flip-flops excepted | 0 moved, 0 removed, 0 resized, 449 added, 119 nets rerouted; the 36 spare flip-flops excepted |
| power, full-encode workload, SS (goal `power_mw`) | 49.9 mW; 51.9 mW | 44.09 mW (44.08) | 45.65 mW (45.64) |
| power, sparse workload, SS (goal of the sparse run `r1_ir_sparse`) | 41.1 mW; 42.5 mW | 35.30 mW (35.30) | 35.97 mW (35.97) |
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888.8 ps or 800 ps, setup slack kept 25 ps or 18 ps | setup +63.4 ps (+62.3) | setup +29.6 ps (+29.4) |
| hold, every corner, 8 ps uncertainty | 0 ps | +9.9 ps at FF (+9.9) | +7.3 ps at FF (+9.1) |
| register clock, scan shift | 4.0 ns; 10 ns, every chain shifting | met; setup +149 ps in `shift` (+201) | met; setup +61 ps in `shift` (+118) |
| port budgets | ingress 360 ps, descriptor 450 ps, egress 400 ps, register port 1.8 ns, core reset 180 ps | met; descriptor input +63.4 ps, `core_rst_n` to `dsc_ready` +118.2 ps | met; descriptor input +29.6 ps, `core_rst_n` to `dsc_ready` +50.6 ps |
| latency, forwarding | 7 cycles; 1 cycle | 5 cycles; 1 cycle | 5 cycles; 1 cycle |
| sustained ingress rate | 99% | 99.4% | 99.4% |
| SLVT share | 25% of cells | 3.52% (3.56%) | 6.06% (6.13%) |
| size | 70,000 cells | 32,028 synthesized, 38,381 placed | 32,552 synthesized, 38,692 placed |
| signal layers | M1 to M7 | no net above M7 | no net above M7 |
| static IR drop, full encode, SS | 2% per rail | VDD 0.91%, VSS 1.08% (same) | VDD 0.72%, VSS 1.09% (same) |
| static IR drop, sparse update, SS | 2% per rail | VDD 0.81%, VSS 0.89% (same) | VDD 0.61%, VSS 0.92% (same) |
| abstract | release 1.4's | equal byte for byte | equal byte for byte |
| timing models against the layout (own check) | within the allowance by direction | 30 arcs beyond, up to 0.63 ps (listed, as release 1.4) | 12 arcs beyond, up to 1.04 ps (listed; release 1.4: 16 with `dsc_valid`) |
| DRC, LVS, router | clean | clean | clean |
| equivalence, routed netlist against the patched RTL | proved | equivalent; release 1.4's netlist fails on the 35 stall counter registers and `read_data[0]` alone | equivalent; the same 36 points for release 1.4's |
| coverage, mutants | 90%; 85% and 70% | 99.3% lines; 29 of 30, 17 of 20; own mutants 26 of 26 | 99.3% lines; 29 of 30, 17 of 20; own mutants 26 of 26 |
| spare cells | 300 to 450, about 1% | 432 in 36 clusters | 432 in 36 clusters |

The shift-mode setup fell because the path from the register port's held
address to `read_data[3:0]` now also runs through the `REVISION` select; the
functional mode excepts that crossing. `g1250`'s hold fell to +7.3 ps on an
ingress input, whose input delay counts from the register nearest the mean
clock arrival: with the changed wires that register's FF arrival is 2.3 ps
earlier (run record "Revision 1").

Open and known:

- The DPU top-level owner has not yet accepted the abstract.
- `make views-check` exits 1 for both grades of release 1.4 and of
  revision 1 (`make r1-views-check`), on the arcs that `signoff/pending`
  lists. At 80 ps and 46.08 fF the reset-to-output arcs of both grades (12
  each) and 18 egress clock-to-output arcs of `g1125` are up to 2.6 ps earlier
  than the layout, up to 1.04 ps beyond the optimistic allowance, because the
  writer's timer gives the output buffers at that load less delay than the
  sign-off timer. In release 1.4's `g1250` models the setup arc of
  `dsc_valid` falling is 11.9 ps (SS) and 5.6 ps (FF) below the layout: the
  model writer follows no cell arc from an output pin, and the worst path
  runs through a full adder's CON to SN arc. Revision 1's views put that
  setup on the port's wire (`tools/views_timer_r1.tcl`) and pass those arcs
  within 0.06 ps. The models of revision 1 against release 1.4's are tabled
  in the integration notes; the `cfg_clk` scan chain's output arc of `g1250`
  is 32.5 ps later at SS, because the chain's last flip-flop,
  `u_cfg_port/address_held[4]`, now also feeds the `REVISION` select.
- Sign-off's mutants 21 and 92 survive its benches, since each changes only
  a gate enable or the skip flag and no port behaviour. The power check
  (`make power-check`) catches both on both grades. Control mutant 107
  survives as release 1.3's 103 did: `store_word` in `rtl/lrc_cfg_regs.v` is
  taken at the start of an access, and the held address cannot change while
  the register port holds a new request off, so no port sequence tells the
  mutant apart. Control mutant 90 (the all-ones flag of a gated counter byte
  set by a clear) survives the design's own testbench, which is what sign-off
  counts at a release, and the power-recovery bench's run `counter_carry`
  catches it. Revision 1's sign-off draws the same survivors, in code that
  the patch does not touch.
- Figures that involve the memories rest on their typical-only timing and
  power views and are estimates; the memories' Liberty charges energy on
  every clock edge, which sign-off counts on top of the specification's
  macro powers.
- Flat timing across a hierarchy has nothing to judge, since the block has one
  level.
- The deck check draws windows of 10 um. The release run and 29 further seeds
  drew 145 (`g1125`) and 147 (`g1250`) of the 176 windows and found no
  violation; seeds 21 to 23 were the first three in a row to add none, but
  seeds 27 to 29 each added one, and the other 31 and 29 windows were not
  checked by the deck (maps in the release record).
- `make r1-ir-estimate`, the grid stage's bound at a uniform activity of 0.2
  with every memory clock edge charged, exits 1 on revision 1's layouts: VSS
  3.08% (`g1125`) and 3.14% (`g1250`), VDD 1.75% and 1.76%, at the clock
  buffer of the north-west accumulator and an accumulator. The same stage on
  release 1.4's final layouts gives the same figures, so the spares change
  nothing there; it is a bound, while sign-off's drop on the workloads is
  the judged figure (1.08% and 1.09% on VSS).
- The deck check draws windows of 10 um. Of the windows that hold revision
  1's new cells and changed wires, the recording run and seeds drew 66 of 69
  (`g1125`, seeds 1 to 19 and 21) and 75 of 81 (`g1250`, seeds 1 to 18), all
  clean, until three seeds in a row added none. Not drawn: (14,1) and (15,1)
  in both grades, each holding a spare cluster south of the profile store;
  (12,10) in `g1125` and (2,3), (14,2), (14,9) and (14,10) in `g1250`, each
  holding part of one changed net (maps in the revision 1 record).
- `make verify-cases` fails on its first case: `tests/cases/scan_chain_short.sed`
  deletes one line of a chain, and the scan-shift check then stops on the
  chain file's order (exit 2, cannot run) instead of judging the short chain
  (exit 1). It is not part of `make signoff` or CI; the case needs a
  renumbered chain.
- The spare flip-flops' clock pins are tied low. A later change that uses one
  joins it to a leaf of the core clock tree and a scan chain by metal, and
  must compare the port registers' insertion delay again.
- `g1125`'s static VDD drop did not fall with its power (0.91% against 0.90%
  in release 1.3); its worst point is a core clock leaf buffer.

The hand-off views for integration are committed in [views/](views/), one
folder a grade (abstract LEF, SS and FF timing models, pin order, hand-off
constraints of each mode, scan chain list and order). Sign-off holds them
equal to the ones that `make views` rebuilds.
[doc/integration.rst](doc/integration.rst) describes them for the DPU top
level and says what changes in release 1.4 (models, SPEF, netlist, GDS and
scan chains; not the abstract or the pins). The netlist, parasitics and GDS
are built by make and never committed.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, ImageMagick (for the picture), Python 3 with
pytest, and the four tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`.

Every target takes `GRADE=g1125` (the default) or `GRADE=g1250`, and works in
`build/GRADE/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of every landing: `make ci`; about 21 minutes at 8 threads and 2.5 GB of build folder for both grades (a fresh clone of the head of release 1.5, 1,254 s); each of revision 1's mutants removes its simulator build once judged, since the 26 builds of about 150 MB each filled the landing machine's disk once |
| `make ci` | for each grade: sign-off groups lock, design, bench, coverage and mutants; the power-recovery bench and the power check; model tests; synthesis to placement; floorplan check; equivalence of the placed netlist with the RTL; the early sign-off of the placed design; revision 1's design, bench and coverage, its tests on the patched RTL and its own mutants |
| `make bench`, `make bench4` | the testbench's twelve runs in Verilator and in the four-state simulator, at the grade's period |
| `make model`, `make model-test` | the Murphi models (outside CI) and the reference model's tests |
| `make bench-power`, `make bench-power-cases` | the power-recovery bench (review rows P1, P2 and P4, and the gated counters), and its planted faults |
| `make power-check`, `make power-check-case`, `make power-mutants` | both benches under a checker of the read-skip rule and of every kind of clock gate; its planted fault; the own mutants on the skip flag and the gate enables |
| `make skip-count` | the share of beats that skip their accumulator read on the full-encode and sparse workloads |
| `make power-breakdown RUN=...` | a sign-off run's power by group and unit |
| `make views-compare`, `make views-compare-case` | the built models' port arcs and clock tree paths against release 1.3's, and its bad input |
| `make layout` | everything from synthesis to GDS and the hand-off views |
| `make extract` | the hand-off extraction of the final layout, made as sign-off's is; the views stage writes the SPEF and both timing models from it |
| `make signoff` | `make layout`, the whole sign-off with `--release`, the sparse-workload IR run, the project's own checks (floorplan, scan shift, four-state reset, Vt mix, the abstract against `g1125`'s and its bad input), the views check and its bad inputs; then `make r1-signoff`, whatever the base gave, with both in the exit status |
| `make r1-rtl`, `make r1-synth` | the patched copy of the RTL for revision 1 in `build/GRADE/r1/rtl`, and its synthesis by release 1.4's script |
| `make r1-eco`, `make r1-layout` | the revision 1 ECO on release 1.4's final database of the grade, then its GDS, hand-off extraction and views, in `build/GRADE/eco_r1` |
| `make r1-signoff` | revision 1's layout, its sign-off with `--release` and its sparse-workload run (`signoff/eco_r1.toml`), its own checks (scan shift with and without the spare prefix, the tests on RTL and netlist with their bad inputs, own mutants, Vt mix, the abstract against release 1.4's), the views check and its bad inputs |
| `make r1-tests`, `make r1-tests-netlist`, `make r1-tests-cases`, `make r1-mutants` | revision 1's tests (saturation by deposit, clears and resets at saturation, wrapping counters, `REVISION` and `ID`) on the patched RTL and on a netlist, on release 1.4's design (must fail), and the own mutants on the saturation mask and the revision read |
| `make r1-base-equiv` | release 1.4's final layout against the patched RTL: the equivalence must fail on the stall counter and `read_data[0]` alone |
| `make r1-drc-windows`, `make r1-views-compare`, `make r1-picture`, `make r1-ir-estimate` | the deck check's windows that hold the ECO's cells and changed wires; the models against release 1.4's; the picture with the spares ringed; the grid's drop bound on revision 1's layout |
| `make grade-trial` | `g1125`'s signed-off layout timed under `g1250`'s constraints, failing endpoints by class |
| `make picture` | the README picture from the final routed layout |
| `make clock-figures`, `make worst-paths` | insertion delay and skew at SS and FF, and the worst path of each mode and port budget, from a sign-off run's database and parasitics |
| `make drc-windows DRC_RUNS=...` | the windows of the die that the deck check drew over several sign-off runs |
| `make liberty-ports` | setup, hold and clock-to-output of the timing models by interface |
| `make views-check`, `make views-check-cases` | the hand-off SPEF against sign-off's, net by net; the timing models against the final netlist and sign-off's parasitics at SS and FF, pin by pin and by direction; the pins of every view against each other; the check's bad inputs |

`build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with clocking, pipeline and budgets
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers, ordering and resets
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, pins and power grid
- [doc/integration.rst](doc/integration.rst): integration notes for the DPU top level
- [doc/model_check.rst](doc/model_check.rst): the Murphi models
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/table.rst](runs/table.rst): the runs and their records
