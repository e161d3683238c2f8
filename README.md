# Mbandaka-LRC

Mbandaka-LRC (`lrc_updater`) is the stripe updater of the storage DPU's local
reconstruction code. For each stripe offset it takes the new and old 16-bit
slices of 16 data chunks from a 512-bit AXI4-Stream, and accumulates their
deltas into global parities (GF(2^8) sums of coefficient times delta over all
lanes, polynomial 0x11D, four engines) and four local group parities, for two
open stripe windows of 256 offsets. A flush streams a window's dirty rows out
on a 128-bit AXI4-Stream. Profiles of coefficients and lane groups sit in an
SRAM that a register port on its own clock fills.

It is one flat hard macro on ASAP7 with ten SRAM macros, on a die of 157.63
x 100.44 um. Two speed grades of one source share the die and pins, closed at
SS, 0.63 V, 100 C: `g1125` (core clock 888.8 ps, 1.125 GHz) and `g1250` (800
ps). Revision 1 changed release 1.4's layouts by a functional ECO, and
revision 2 changed revision 1's in metal alone. The compact derivative of
`g1125` carries revision 2's function in a die of 147.04 x 91.80 um
(13,498 um2, 85% of the released die), laid out anew with the same pin order.

![revision 2 of g1125](runs/layout_r2.png)

Revision 2 of `g1125` (`make r2-picture`): accumulators in four pairs along
the north edge, profile store at the east edge, lane band and engines along
the south edge, the clusters whose spares revision 2 uses ringed in yellow.

## Targets

From the release runs of release 1.7 (commit b343289): `r2_release` and
`r2_ir_sparse` of each grade, and `release` and `ir_sparse` of
`build/g1125-compact` for the derivative. Revision 1's and release 1.4's
figures are in [runs/releases.rst](runs/releases.rst) and
[runs/release_1_7.rst](runs/release_1_7.rst).

| Target | Specification | `g1125` revision 2 | `g1250` revision 2 | `g1125` compact |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` under `--release` | pass, 31 passed with `lock` | pass, 31 passed with `lock` | pass, 30 passed with `lock` and `record` |
| die area | at most 13,500 um2 for the derivative (15,833 locked) | 15,832 um2 | 15,832 um2 | 13,498 um2, 147.04 x 91.80 um |
| frozen start (revision 1's final layout) | base layers, clock tree, pins, pin order, outline kept; no cell added, removed, moved or resized | passes; 0 moved, 0 resized, 2 added and 2 removed (see Status), 27 nets rerouted | the same | not applicable, new base layers |
| power, full-encode workload, SS | 49.9 mW (`g1125`), 51.9 mW (`g1250`) | 44.09 mW | 45.65 mW | 44.16 mW |
| power, sparse workload, SS | 41.1 mW (`g1125`), 42.5 mW (`g1250`) | 35.30 mW | 35.97 mW | 35.36 mW |
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888.8 ps or 800 ps, setup slack kept 25 ps or 18 ps | setup +59.4 ps | setup +30.1 ps | setup +53.7 ps |
| hold, every corner, 8 ps uncertainty | 0 ps | +9.9 ps at FF | +7.3 ps at FF | +8.1 ps at FF |
| register clock, scan shift | 4.0 ns; 10 ns, every chain shifting | met, +124 ps in `shift` | met, +46 ps in `shift` | met, +187 ps in `shift` |
| sustained ingress rate | 99% | 99.4% | 99.4% | 99.4% |
| SLVT share | 25% of cells | 3.52% | 6.06% | 5.06% |
| signal layers | M1 to M7 | no net above M7 | no net above M7 | no net above M7 |
| static IR drop, full encode, SS | 2% per rail | VDD 0.91%, VSS 1.08% | VDD 0.72%, VSS 1.09% | VDD 0.99%, VSS 1.18% |
| static IR drop, sparse update, SS | 2% per rail | VDD 0.81%, VSS 0.89% | VDD 0.61%, VSS 0.92% | VDD 0.86%, VSS 0.98% |
| abstract | release 1.4's | equal byte for byte | equal byte for byte | release 1.4's pins by name, layer, edge and rank |
| timing models against the layout (own check) | within the allowance by direction | no arc beyond | no arc beyond | no arc beyond |
| port registers' insertion delay and skew, SS and FF | against revision 1 | within 0.4 ps; flag's leaf 14 sinks, skew 0.6 ps at SS | within 0.2 ps; leaf 26 sinks, skew 1.0 ps | against release 1.4's: core clock ports 158.8 to 171.5 ps at SS (164.3 to 175.1), skew at most 10.7 ps (10.4); register port inputs skew 9.5 ps (0.9) |
| DRC, LVS, router | clean | clean; all 15 deck windows with changed wires drawn | clean; all 18 drawn | clean |
| equivalence, routed netlist against the twice-patched RTL | proved | equivalent | equivalent | equivalent |
| coverage, own tests and mutants | 90% | 99.4% lines and branches; 9 tests; 25 of 25 own mutants caught | the same | 99.3% lines, 99.1% branches |
| spare cells | used from the clusters nearest `ERROR` | 11 used, 35 flip-flops left | the same | 39 clusters, 468 cells, placed before the clock tree |

## Status

Release 1.7 (commit b343289, the source of the figures above) is signed off:
from fresh clones, `make signoff` of each grade passed every configuration,
release 1.4, revisions 1 and 2 of both grades and the compact derivative of
`g1125`, and exited 0 ([runs/release_1_7.rst](runs/release_1_7.rst)). The
derivative meets its area goal and every other target of `g1125`. The released
layouts' DEFs equal release 1.6's byte for byte. CI takes 1,108 s at 8
threads, and no step moved out of it for the derivative. Open and known, in
full in [runs/releases.rst](runs/releases.rst):

- The DPU has not accepted the derivative's outline, pin positions or its
  feed-point alignment (4 um lower on the bump array than a released
  instance).
- The deck check drew 106 of the derivative's 150 windows (its first run and
  seeds 1 to 6), all clean; 44 were not drawn.
- The derivative's register clock skew is 9.5 ps at SS against 1.4 ps, and its
  core clock flop skew 25.7 ps against 16.3 ps; every port budget is met.
- `make ir-estimate VARIANT=compact`, a bound, exits 1 (VSS 3.00%), as it does
  on release 1.4's placed layout (2.96%).

- The DPU top-level owner has not yet accepted the abstract.
- Revision 2's frozen figures count 2 cells added and 2 removed (the revision
  cells whose bits moved), which `except` cannot name.
- The views stage corrects only the late output tables (arcs up to 1.72 ps
  pessimistic).
- Mutants 21, 92, 107 and 90 survive sign-off's benches. The power check
  catches 21 and 92, the power-recovery bench 90. Revision 2's own mutants
  are not run on the locked testbench.
- Memory figures are estimates (typical-only views, energy on every clock
  edge).
- Flat timing across a hierarchy has nothing to judge (one level).
- The deck check left 31 and 29 of release 1.4's 176 windows undrawn, and 3
  and 6 of revision 1's changed windows.
- `make r1-ir-estimate`, a bound, exits 1 on revision 1's layouts (VSS 3.08%
  and 3.14%).
- A change that uses one of the 35 spare flip-flops must compare the port
  registers' insertion delay again.
- `g1125`'s static VDD drop did not fall with its power.

## Releases

[runs/releases.rst](runs/releases.rst) describes each release and its figures.

| Release | Commit | What changed | Run record |
|---|---|---|---|---|
| 1.0 | 55ed395 | first release: signed-off layout, hand-off views, integration notes | [runs/release_1_0.rst](runs/release_1_0.rst) |
| 1.1 | e937455 | power and static drop judged at SS; timing models held to the layout by an own check, and written with the writer's timer taking gate inputs one at a time; integration notes on which views serve which use | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | 3f1883a | hand-off SPEF and timing models from an extraction equal to sign-off's; views check allows model error by direction; same layout | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 5c5864d | speed grade `g1250` at 1.25 GHz on the same die and pins, beside `g1125` (release 1.2's layout byte for byte) | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | 7635d0c | power recovery on both grades: skipped accumulator reads and clock gates on the wide register banks, 44.1 and 45.6 mW on the full-encode workload against 54.3 and 56.4; same die, pins and abstract | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.5 | 1610b84 | revision 1 of both grades by a functional ECO on release 1.4's layouts: saturating `STALLS`, `REVISION` register, 432 spare cells; no start cell moved; release 1.4 still built and signed off first | [runs/release_1_5.rst](runs/release_1_5.rst) |
| 1.6 | 9691c3e | revision 2 of both grades in metal alone on revision 1's layouts: `ERROR` bit 6 for stalls lost at saturation, `REVISION` 2, 11 spare cells rewired, no cell added, moved or resized; timing models of every configuration re-issued, views check passing on all six | [runs/release_1_6.rst](runs/release_1_6.rst) |
| 1.7 | b343289 | compact derivative of `g1125` with revision 2's function, laid out anew in 13,498 um2 (85%), its own feed-point alignment and spare stage, signed off beside the released configurations, whose DEFs are unchanged | [runs/release_1_7.rst](runs/release_1_7.rst) |

Release 1.4 and revision 1 are built by the head too, since `make layout` and
`make r1-layout` rebuild their layouts byte for byte. An earlier release is
built from its commit with an empty build folder: `git checkout 9691c3e` for
release 1.6, then `make signoff` and `make signoff GRADE=g1250`, which sign off
release 1.4 and revisions 1 and 2 of each grade. `git checkout 1610b84` for
release 1.5, then `make signoff` and `make signoff GRADE=g1250` (its own
models, whose views check exits 2 on the arcs that its `signoff/pending`
lists). Releases 1.4 and 1.3 build the same way from 7635d0c and 5c5864d.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, ImageMagick, Python 3 with pytest, and the four
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The ASAP7 platform is used in place from
`$FLOW_HOME/platforms/asap7`.

`bash .ci/run` is the landing test and runs `make ci`. `make signoff
GRADE=g1125` (or `g1250`) builds a grade and signs off release 1.4, revision 1
and revision 2 in turn, and for `g1125` then the compact derivative. Results
go to `build/GRADE/` and `build/g1125-compact/`, never committed. Main
targets:

- `make bench`: the testbench
- `make layout`: synthesis to GDS and hand-off views
- `make views-check`: the views against the layout
- `make r1-layout`, `make r2-layout`: the revisions
- `make r1-signoff`, `make r2-signoff`: their sign-off
- `make compact-layout`, `make compact-signoff`: the compact derivative of
  `g1125`, in `build/g1125-compact/`

Every target, the landing checks and the views in [views/](views/) are
described in [doc/build.rst](doc/build.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with clocking, pipeline and budgets
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers, ordering and resets
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, pins and power grid
- [doc/integration.rst](doc/integration.rst): integration notes for the DPU top level
- [doc/model_check.rst](doc/model_check.rst): the Murphi models
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/table.rst](runs/table.rst): the runs and their records
