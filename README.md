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

Release 1.3 is commit 5c5864d, in two speed grades. One `make signoff` a grade
from a fresh clone with an empty build folder ended, with `--release`,
`SIGNOFF PASS lrc_updater-g1125: 30 passed; not applicable: frozen, antenna, levels, faults`
and
`SIGNOFF PASS lrc_updater-g1250: 30 passed; not applicable: frozen, antenna, levels, faults`.
Both targets exited 2, because the views check failed on the reset-to-output
arcs that `signoff/pending` lists (5 for `g1125`, 11 for `g1250`); the sparse
IR runs, the own checks, the SPEF comparisons and the views check's bad inputs
passed ([runs/release_1_3.rst](runs/release_1_3.rst)). `g1125`'s final DEF is
release 1.2's byte for byte. The figures below come from these runs.

| Release | Commit | What changed | Run record |
|---|---|---|---|
| 1.0 | 55ed395 | first release: signed-off layout, hand-off views, integration notes | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | e937455 | power and static drop judged at SS; timing models held to the layout by an own check, and written with the writer's timer taking gate inputs one at a time; integration notes on which views serve which use | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 3f1883a | hand-off SPEF and timing models from an extraction equal to sign-off's; views check allows model error by direction; same layout | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 5c5864d | speed grade `g1250` at 1.25 GHz on the same die and pins, beside `g1125` (release 1.2's layout byte for byte) | [runs/release_1_3.rst](runs/release_1_3.rst) |

The worst paths, clock figures and DRC windows of the layout are in
[runs/signoff_release.rst](runs/signoff_release.rst), power and drop at SS in
[runs/power_ss.rst](runs/power_ss.rst), the hand-off extraction in
[runs/handoff_extraction.rst](runs/handoff_extraction.rst), the views check in
[runs/views_timing.rst](runs/views_timing.rst), and `runs/signoff.csv` holds
the recorded figures.

RTL freeze: the RTL of commit 2f1a963. The outline was fixed at freeze
(`runs/floorplan_freeze.rst`) and is a goal of the sign-off (die area at most
15,833 um2): core 155.47 x 98.28 um, die 157.63 x 100.44 um, where the lane
band starts at 46.0% and the block at 47.7%. One change came after freeze,
with its reason from a review: the register port's hold-off after a
register-port reset (review row L1, commit a6dd73a). A second one sits behind
the grade parameter, so only `g1250` has it: the descriptor queue's ready flag
for both outcomes, selected by the port's valid, with its reason from the
trial of release 1.2's layout at 800 ps
([runs/speed_grade_trial.rst](runs/speed_grade_trial.rst)).

The block comes in two speed grades of one source on the same die and pins:
`g1125` (core clock 888.8 ps, release 1.2's layout byte for byte) and `g1250`
(800 ps). `make ... GRADE=g1250` builds the faster one in `build/g1250/`, and
sign-off takes it as `-D grade=g1250`. Its layout is pictured in
[runs/layout_g1250.png](runs/layout_g1250.png), and its closure in
[runs/speed_grade_closure.rst](runs/speed_grade_closure.rst).

| Target (specification) | Limit | `g1125` | `g1250` |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888.8 ps or 800 ps | setup +52.7 ps | setup +36.0 ps |
| hold, every corner, 8 ps uncertainty | 0 ps | +8.7 ps (FF) | +8.9 ps (FF) |
| register clock, scan shift | 4.0 ns; 10 ns, every chain shifting | met; setup +178 ps in `shift` | met; setup +175 ps in `shift` |
| port budgets | ingress 360 ps, descriptor 450 ps, egress 400 ps, register port 1.8 ns, core reset 180 ps | met; `core_rst_n` to `dsc_ready` +69.6 ps | met; `core_rst_n` to `dsc_ready` +47.4 ps |
| latency, forwarding | 7 cycles; 1 cycle | 5 cycles; 1 cycle | 5 cycles; 1 cycle |
| sustained ingress rate | 99% | 99.4% | 99.4% |
| SLVT share | 25% of cells | 7.9% | 4.81% |
| size | 70,000 cells | 34,218 synthesized, 39,942 placed | 34,659 synthesized, 40,325 placed |
| lane band, starting utilization | 46% at freeze | 46.0% | 46.6% |
| signal layers | M1 to M7 | no net above M7 | no net above M7 |
| static IR drop, full encode, SS | 2% per rail | VDD 0.90%, VSS 1.21% at 54.3 mW | VDD 0.80%, VSS 1.24% at 56.4 mW |
| static IR drop, sparse update, SS | 2% per rail | VDD 0.73%, VSS 0.92% at 44.7 mW | VDD 0.68%, VSS 0.95% at 46.2 mW |
| timing models against the layout (own check) | within the allowance by direction | 5 reset arcs beyond, up to 0.59 ps (listed) | 11 reset arcs beyond, up to 0.69 ps (listed) |
| hand-off parasitics against sign-off's | no net beyond 1% | 0 of 41,254 nets | 0 of 41,636 nets |
| DRC, LVS, router | clean | clean | clean |
| coverage, mutants | 90%; 85% and 70% | 99.4%, 99.4%; 30 of 30, 19 of 20 | the same RTL runs: 99.4%, 99.4%; 30 of 30, 19 of 20 |

Open and known:

- The DPU top-level owner has not yet accepted the abstract.
- Control mutant 103 survives: `store_word` in `rtl/lrc_cfg_regs.v` is taken
  at the start of an access, and while the register port holds a new request
  off until the core is idle, the held address cannot change, so taking it on
  other cycles gives the same value. No port sequence distinguishes the
  mutant; the capture stays as a safeguard.
- The netlist matches the RTL by proof except 242 of 20,564 compare points in
  the engines' quad rows, which rest on 64 random runs of 20,000 cycles, as
  the sign-off notes.
- Figures that involve the memories rest on their typical-only timing and
  power views and are estimates. The memories' Liberty charges energy on every
  clock edge, which sign-off counts on top of the specification's macro
  powers; the memory clock gates keep both workloads under 2%.
- Flat timing across a hierarchy has nothing to judge, since the block has one
  level.
- The deck check draws windows of 10 um. Twelve runs with different seeds
  drew 136 of the 176 windows (77.3% of the die) and found no violation; the
  other 40, mostly over the profile store and the accumulator row, were not
  checked by the deck.
- `make ir-estimate`, the grid stage's bound, solves the placed design at the
  slow corner (its libraries, 0.63 V) at a uniform activity of 0.2 with every
  memory clock edge charged, as if the memory clock gates were always open.
  It reads 97.5 mW, VDD 1.73% and VSS 2.97%, and exits 1; sign-off's figures
  with the workload's activity are the ones above.
- `make views-check` exits 1 for both grades. For `g1125`, five
  reset-to-output late arcs at 80 ps and 46.08 fF (`core_rst_n` to
  `dsc_ready`, both edges at SS and FF, and to `ing_tready`, falling, at SS)
  are up to 2.96 ps earlier than the layout, 0.59 ps beyond the optimistic
  allowance. The writer's timer gives the output buffer at that load 2.4 ps
  less than the sign-off timer, and the model a further 0.4 to 0.7 ps less
  than the writer's own timer; no setting of the writer changes either
  ([runs/views_timing.rst](runs/views_timing.rst)). For `g1250`, eleven such
  arcs (to `dsc_ready`, `egr_tvalid` and `ing_tready`) are up to 2.49 ps
  early, 0.69 ps beyond, with the model 2.2 to 2.4 ps below the writer's own
  timer. Every other arc of both grades' models, the hand-off SPEFs and the
  pins of all the views agree with the layout within their allowances.
- `g1250`'s static VSS drop on the full-encode workload is 1.24%, 0.16 mV over
  `g1125`'s 1.21%, so its DPU share on VSS is 0.76% against 0.79%
  (integration notes, Power).
- `g1250` keeps the descriptor ready change of its RTL for 7 ps of margin on
  the block's tightest port path; without it the grade also closes, at
  +14.7 ps ([runs/speed_grade_closure.rst](runs/speed_grade_closure.rst)).

The hand-off views for integration are committed in [views/](views/), one
folder a grade (abstract
LEF, SS and FF timing models, pin order, hand-off constraints of each mode,
scan chain list and order). Sign-off holds them equal to the ones that
`make views` rebuilds. [doc/integration.rst](doc/integration.rst) describes
them for the DPU top level. The netlist, parasitics and GDS are built by
make and never committed.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, ImageMagick (for the picture), Python 3 with
pytest, and the four tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`.

Every target takes `GRADE=g1125` (the default) or `GRADE=g1250`, and works in
`build/GRADE/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of every landing: `make ci` |
| `make ci` | for each grade: sign-off groups lock, design, bench, coverage and mutants; model tests; synthesis to placement; floorplan check; equivalence of the placed netlist with the RTL; the early sign-off of the placed design |
| `make bench`, `make bench4` | the testbench's twelve runs in Verilator and in the four-state simulator, at the grade's period |
| `make model`, `make model-test` | the Murphi models (outside CI) and the reference model's tests |
| `make layout` | everything from synthesis to GDS and the hand-off views |
| `make extract` | the hand-off extraction of the final layout, made as sign-off's is; the views stage writes the SPEF and both timing models from it |
| `make signoff` | `make layout`, the whole sign-off with `--release`, the sparse-workload IR run, the project's own checks (floorplan, scan shift, four-state reset, Vt mix, the abstract against `g1125`'s and its bad input), the views check and its bad inputs |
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
