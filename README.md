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

Release 1.6 adds revision 2 of both speed grades, made in metal alone on
revision 1's layouts, which are treated as taped out in their turn (as release
1.4's were for revision 1). `ERROR` bit 6 `stalls` records a stall that the
saturated `STALLS` could not count (W1C, set over clear, kept through
`CONTROL` and a register-port reset), and `REVISION` reads 2. The change
rewires 11 spare cells of three clusters and the revision cells of bits 0 and
1, and routes 27 nets again; no cell is added, removed, moved or resized, and
the filler stays (the stage's own count; sign-off's `frozen` passes with
`base_layers`, `clock_tree`, `pins`, `pin_order` and `outline` kept and the
flag's flip-flop `spare_c34_flop` excepted). `rtl/`, `tb/` and `eco/r1/` are
unchanged; the change is `eco/r2/revision2.patch`, the stage is
`scripts/eco_r2_find.py` and `flow/eco_r2.tcl`, and sign-off of revision 2 is
`signoff/eco_r2.toml` (configurations `lrc_updater-g1125-r2` and
`lrc_updater-g1250-r2`). The ECO, the scratch `frozen` run, the equivalence
failure of revision 1's layout and the figures against revision 1 are in
[runs/revision_2.rst](runs/revision_2.rst).

The same release re-issues the timing models of release 1.4, revision 1 and
revision 2. The views stage now times each port's output stage in both timers
and corrects the late output tables by load index, and every configuration
takes the `dsc_valid` input-arc remedy that revision 1 alone had, so the
project's views check passes on all six configurations and `make signoff`
can exit 0 (integration notes, "Output stages of the timing models").

Release 1.6 is commit 9691c3e. One `make signoff` a grade from a fresh clone
with an empty build folder signed off release 1.4's layout, then revision 1,
then revision 2, with `--release`:

```
SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS lrc_updater-g1125-r1: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS lrc_updater-g1125-r2: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults
SIGNOFF PASS lrc_updater-g1250-r1: 31 passed; not applicable: antenna, levels, faults
SIGNOFF PASS lrc_updater-g1250-r2: 31 passed; not applicable: antenna, levels, faults
```

Both targets exited 0 (6,998 s and 7,016 s side by side at `THREADS=7`): the
project's own checks, their bad inputs and the views check passed on every
configuration, so the block is signed off on both grades. The runs, the figures of revision 1 against revision 2, the
frozen figures and the views' sizes and SHA-256 sums, old and re-issued, are
in [runs/release_1_6.rst](runs/release_1_6.rst).

![revision 2](runs/layout_r2.png)

Revision 2 of `g1125` (`make r2-picture`), the three clusters whose spares it
uses ringed in yellow; `g1250`'s is
[runs/layout_g1250_r2.png](runs/layout_g1250_r2.png) and revision 1's
pictures are [runs/layout_r1.png](runs/layout_r1.png) and
[runs/layout_g1250_r1.png](runs/layout_g1250_r1.png).

Release 1.5 is commit 1610b84: revision 1 of both grades by a functional ECO
on release 1.4's layouts, which are treated as taped out
([runs/release_1_5.rst](runs/release_1_5.rst),
[runs/revision_1.rst](runs/revision_1.rst)).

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
| 1.6 | 9691c3e | revision 2 of both grades in metal alone on revision 1's layouts: `ERROR` bit 6 for stalls lost at saturation, `REVISION` 2, 11 spare cells rewired, no cell added, moved or resized; timing models of every configuration re-issued, views check passing on all six | [runs/release_1_6.rst](runs/release_1_6.rst) |

Release 1.4 and revision 1 are built by the head too: `make layout` and
`make r1-layout` rebuild their layouts byte for byte (`build/GRADE/backend/`,
`build/GRADE/eco_r1/`), and `make signoff` signs off release 1.4, revision 1
and revision 2 in turn. Release 1.5 stays buildable from its commit: `git
checkout 1610b84`, then `make signoff` and `make signoff GRADE=g1250` with an
empty build folder (its own models, whose views check exits 2 on the arcs that
its `signoff/pending` lists). Releases 1.4 and 1.3 build the same way from
commits 7635d0c and 5c5864d.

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

Targets of revision 2, from the release runs `r2_release` and `r2_ir_sparse`
of release 1.6 (equal to the working build's recording runs), with revision
1's release runs in parentheses:

| Target (specification) | Limit | `g1125` | `g1250` |
|---|---|---|---|
| sign-off | `SIGNOFF PASS` under `--release` | pass, 31 passed with `lock` (pass, 31) | pass, 31 passed with `lock` (pass, 31) |
| frozen start: revision 1's final layout | base layers, clock tree, pins, pin order, outline kept; no cell added, removed, moved or resized | passes; 0 moved, 0 resized, 27 nets rerouted; `cells_added` 2 and `cells_removed` 2 are the revision cells whose bits moved (see below); `spare_c34_flop` excepted as a new clock sink | the same |
| power, full-encode workload, SS (goal `power_mw`) | 49.9 mW; 51.9 mW | 44.09 mW (44.09) | 45.65 mW (45.65) |
| power, sparse workload, SS (goal of the sparse run) | 41.1 mW; 42.5 mW | 35.30 mW (35.30) | 35.97 mW (35.97) |
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888.8 ps or 800 ps, setup slack kept 25 ps or 18 ps | setup +59.4 ps (+63.4) | setup +30.1 ps (+29.6) |
| hold, every corner, 8 ps uncertainty | 0 ps | +9.9 ps at FF (+9.9) | +7.3 ps at FF (+7.3) |
| register clock, scan shift | 4.0 ns; 10 ns, every chain shifting | met; setup +124 ps in `shift` (+149) | met; setup +46 ps in `shift` (+61) |
| sustained ingress rate | 99% | 99.4% | 99.4% |
| SLVT share | 25% of cells | 3.52% (3.52%) | 6.06% (6.06%) |
| signal layers | M1 to M7 | no net above M7 | no net above M7 |
| static IR drop, full encode, SS | 2% per rail | VDD 0.91%, VSS 1.08% (same) | VDD 0.72%, VSS 1.09% (same) |
| static IR drop, sparse update, SS | 2% per rail | VDD 0.81%, VSS 0.89% (same) | VDD 0.61%, VSS 0.92% (same) |
| abstract | release 1.4's | equal byte for byte | equal byte for byte |
| timing models against the layout (own check) | within the allowance by direction | no arc beyond (release 1.4 and revision 1 re-issued: no arc beyond) | no arc beyond (the same) |
| port registers' insertion delay and skew, SS and FF | against revision 1 | within 0.4 ps; the flag's leaf 14 sinks, skew 0.6 ps (0.7) at SS | within 0.2 ps; the leaf 26 sinks, skew 1.0 ps (1.0) |
| DRC, LVS, router | clean | clean; the 15 deck windows that hold changed wires all drawn, clean | clean; all 18 drawn, clean |
| equivalence, routed netlist against the twice-patched RTL | proved | equivalent; revision 1's netlist fails on `errors[6]`, `read_data[6]`, `read_data[1:0]` alone | the same |
| coverage, own tests and mutants | 90% | 99.4% lines and branches by the design's bench; 9 tests; 25 of 25 own mutants caught | the same |
| spare cells | used from the clusters nearest `ERROR` | 11 used; 35 flip-flops, 69 INV, 71 NAND2, 65 NOR2, 36 AOI22, 36 OAI22, 35 XOR2, 36 BUFx4 left | the same |

`g1125`'s setup fell by 4.0 ps on the same `dsc_valid` input path with the
same cell delays: its input delay counts from the register nearest the mean
clock arrival, which with the new sink is another register, 4.0 ps later.
Shift-mode setup fell on the held address into the read data, through the
XOR2 into `read_data[6]` (`g1125`) and into `read_data[3]`, whose decode
shares the address net that gained a load (`g1250`).

The frozen figures `cells_added` 2 and `cells_removed` 2 come from the check's
netlist comparison, which leaves out a tie cell with nothing connected: the two
revision cells that now drive bits 0 and 1 count as added and their partners
as removed, while every kept item reports 0 changes. A scratch run on revision
1's DEF with only those swaps gave the same 2 and 2; naming the four cells in
`except` fails the check's `listed` item, since no kept item reports them, so
they stand as figures (run record "Revision 2").

Open and known:

- The DPU top-level owner has not yet accepted the abstract.
- The frozen figures of revision 2 read 2 cells added and 2 removed for the
  revision cells whose bits moved, which the check's netlist comparison counts
  although no cell is placed, moved or resized; `except` cannot name them
  (see above). The target of 0 outside `except` therefore stands on the
  stage's own count and the kept items, not on these two figures.
- The views stage's correction of the late output tables rests on a
  measurement of each port's output stage in both timers at the tables' load
  indices; the early tables and the output transition tables are the
  writer's own and were not corrected. Where a table has no index at 46.08 fF
  the interpolation makes an arc up to 1.72 ps pessimistic there (`g1250`
  `cfg_ack`, FF). The views stage takes about 130 s a functional corner.
- Sign-off's mutants 21 and 92 survive its benches, since each changes only
  a gate enable or the skip flag and no port behaviour. The power check
  (`make power-check`) catches both on both grades. Control mutant 107
  survives as release 1.3's 103 did: `store_word` in `rtl/lrc_cfg_regs.v` is
  taken at the start of an access, and the held address cannot change while
  the register port holds a new request off, so no port sequence tells the
  mutant apart. Control mutant 90 (the all-ones flag of a gated counter byte
  set by a clear) survives the design's own testbench, which is what sign-off
  counts at a release, and the power-recovery bench's run `counter_carry`
  catches it. Revision 1's and revision 2's sign-off draw the same survivors,
  in code that the patches do not touch. Revision 2's own mutants are judged
  by its own tests alone; the locked testbench is not run on them.
- Figures that involve the memories rest on their typical-only timing and
  power views and are estimates; the memories' Liberty charges energy on
  every clock edge, which sign-off counts on top of the specification's
  macro powers.
- Flat timing across a hierarchy has nothing to judge, since the block has one
  level.
- The deck check draws windows of 10 um. The release run of release 1.4 and
  29 further seeds drew 145 (`g1125`) and 147 (`g1250`) of the 176 windows and
  found no violation; the other 31 and 29 windows were not checked by the
  deck (maps in the release 1.4 record). Of the windows that hold revision 1's
  new cells and changed wires, 66 of 69 (`g1125`) and 75 of 81 (`g1250`) were
  drawn, all clean; not drawn: (14,1) and (15,1) in both grades, (12,10) in
  `g1125` and (2,3), (14,2), (14,9) and (14,10) in `g1250` (revision 1
  record). Of the windows that hold revision 2's changed wires, the
  recording run and seeds 1 to 12 drew all 15 (`g1125`) and all 18
  (`g1250`), all clean; the last, (13,6), came with seed 10 in both grades
  (`runs/figures/r2/drc_windows_GRADE.txt`).
- `make r1-ir-estimate`, the grid stage's bound at a uniform activity of 0.2
  with every memory clock edge charged, exits 1 on revision 1's layouts: VSS
  3.08% (`g1125`) and 3.14% (`g1250`), VDD 1.75% and 1.76%, the same as on
  release 1.4's layouts; it is a bound, while sign-off's drop on the
  workloads is the judged figure. Revision 2 changes no cell or supply.
- Revision 2 uses one spare flip-flop; 35 remain, with the clock pin tied
  low. A later change that uses one must compare the port registers'
  insertion delay again, as `make r2-clock-figures` does for this one.
- `g1125`'s static VDD drop did not fall with its power (0.91% against 0.90%
  in release 1.3); its worst point is a core clock leaf buffer.

The hand-off views for integration are committed in [views/](views/), one
folder a grade and revision (`views/GRADE`, `views/GRADE-r1`, `views/GRADE-r2`: abstract LEF, SS and FF timing models, pin order, hand-off
constraints of each mode, scan chain list and order). Sign-off holds them
equal to the ones that `make views` rebuilds.
[doc/integration.rst](doc/integration.rst) describes them for the DPU top
level and says what changes in each release (models, SPEF, netlist, GDS and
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
| `bash .ci/run` | the test command of every landing: `make ci`; about 17 minutes at 8 threads for both grades (a fresh clone with an empty `HOME` at commit d1b27ae, 1,036 s); each mutant removes its simulator build once judged, since revision 1's 26 builds of about 150 MB each filled the landing machine's disk once |
| `make ci` | for each grade: sign-off groups lock, design, bench, coverage and mutants; the power-recovery bench and the power check; model tests; synthesis to placement; floorplan check; equivalence of the placed netlist with the RTL; the early sign-off of the placed design; revision 2's design, bench and coverage, its tests on the twice-patched RTL and its own mutants (revision 1's mutants run in `make signoff`) |
| `make bench`, `make bench4` | the testbench's twelve runs in Verilator and in the four-state simulator, at the grade's period |
| `make model`, `make model-test` | the Murphi models (outside CI) and the reference model's tests |
| `make bench-power`, `make bench-power-cases` | the power-recovery bench (review rows P1, P2 and P4, and the gated counters), and its planted faults |
| `make power-check`, `make power-check-case`, `make power-mutants` | both benches under a checker of the read-skip rule and of every kind of clock gate; its planted fault; the own mutants on the skip flag and the gate enables |
| `make skip-count` | the share of beats that skip their accumulator read on the full-encode and sparse workloads |
| `make power-breakdown RUN=...` | a sign-off run's power by group and unit |
| `make views-compare`, `make views-compare-case` | the built models' port arcs and clock tree paths against release 1.3's, and its bad input |
| `make layout` | everything from synthesis to GDS and the hand-off views |
| `make extract` | the hand-off extraction of the final layout, made as sign-off's is; the views stage writes the SPEF and both timing models from it |
| `make signoff` | `make layout`, the whole sign-off with `--release`, the sparse-workload IR run, the project's own checks (floorplan, scan shift, four-state reset, Vt mix, the abstract against `g1125`'s), every own check's bad inputs (`make own-cases`), the views check and its bad inputs; then `make r1-signoff` and `make r2-signoff`, each whatever the step before gave, with all three in the exit status |
| `make r1-rtl`, `make r1-synth` | the patched copy of the RTL for revision 1 in `build/GRADE/r1/rtl`, and its synthesis by release 1.4's script |
| `make r1-eco`, `make r1-layout` | the revision 1 ECO on release 1.4's final database of the grade, then its GDS, hand-off extraction and views, in `build/GRADE/eco_r1` |
| `make r1-signoff` | revision 1's layout, its sign-off with `--release` and its sparse-workload run (`signoff/eco_r1.toml`), its own checks (scan shift with and without the spare prefix, the tests on RTL and netlist with their bad inputs, own mutants, Vt mix, the abstract against release 1.4's), the views check and its bad inputs |
| `make r1-tests`, `make r1-tests-netlist`, `make r1-tests-cases`, `make r1-mutants` | revision 1's tests (saturation by deposit, clears and resets at saturation, wrapping counters, `REVISION` and `ID`) on the patched RTL and on a netlist, on release 1.4's design (must fail), and the own mutants on the saturation mask and the revision read |
| `make r1-base-equiv` | release 1.4's final layout against the patched RTL: the equivalence must fail on the stall counter and `read_data[0]` alone |
| `make r1-drc-windows`, `make r1-views-compare`, `make r1-picture`, `make r1-ir-estimate` | the deck check's windows that hold the ECO's cells and changed wires; the models against release 1.4's; the picture with the spares ringed; the grid's drop bound on revision 1's layout |
| `make r2-rtl`, `make r2-synth` | the twice-patched copy of the RTL for revision 2 in `build/GRADE/r2/rtl`, and its synthesis by release 1.4's script |
| `make r2-find`, `make r2-eco`, `make r2-layout` | the nets that revision 2 needs, found by function in revision 1's netlist; the change in metal alone on revision 1's final database; its GDS, hand-off extraction and views, in `build/GRADE/eco_r2` |
| `make r2-signoff` | revision 2's layout, its sign-off with `--release` and its sparse-workload run (`signoff/eco_r2.toml`), its own checks (scan shift with and without the spare prefix, the tests on RTL and netlist with their bad inputs, own mutants, Vt mix, the abstract against release 1.4's), the views check and its bad inputs |
| `make r2-tests`, `make r2-tests-netlist`, `make r2-tests-cases`, `make r2-mutants` | revision 2's nine tests of `ERROR` bit 6, bits 5 to 0 and `REVISION` on the twice-patched RTL and on a netlist, on revision 1's design (must fail), and the 25 own mutants |
| `make r2-base-equiv`, `make r2-clock-figures`, `make r2-drc-windows`, `make r2-picture`, `make r2-views-compare` | revision 1's final layout against the twice-patched RTL (must fail on `errors[6]`, `read_data[6]` and the `REVISION` bits alone); clock arrivals against revision 1's with the flag's leaf; the deck check's windows that hold the changed wires; the picture with the used clusters ringed; the models against revision 1's |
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
