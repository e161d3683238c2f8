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

From the release runs of release 1.8 (commit 4d6826d): `r2_release` and
`r2_ir_sparse` of each grade, `release` and `ir_sparse` of the derivative.
Release 1.4's and revision 1's figures are in
[runs/releases.rst](runs/releases.rst).

| Target | Specification | `g1125` revision 2 | `g1250` revision 2 | `g1125` compact |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` under `--release` | pass, 31 passed with `lock` | pass, 31 passed with `lock` | pass, 30 passed with `lock` and `record` |
| die area | at most 13,500 um2 for the derivative (15,833 locked) | 15,832 um2 | 15,832 um2 | 13,498 um2, 147.04 x 91.80 um |
| frozen start (revision 1's final layout) | base layers, clock tree, pins, pin order, outline kept; no cell added, removed, moved or resized | passes; 0 moved, 0 resized; 2 tie cells added and 2 removed, as the check counts bits that moved; 27 nets rerouted | the same | not applicable, new base layers |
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
| DRC, LVS, router | clean | clean; all 15 deck windows with changed wires drawn | clean; all 18 drawn | clean; 137 of 150 deck windows drawn |
| equivalence, routed netlist against the twice-patched RTL | proved | equivalent | equivalent | equivalent |
| coverage, own tests and mutants | 90% | 99.4% lines and branches; 9 tests; 25 of 25 own mutants caught | the same | 99.3% lines, 99.1% branches |
| spare cells | used from the clusters nearest `ERROR` | 11 used, 35 flip-flops left | the same | 39 clusters, 468 cells, placed before the clock tree |

## Status

Closed: release 1.8 (commit 4d6826d, the source of the figures above) is
signed off. From fresh clones, `make signoff` of each grade passed every
configuration, release 1.4 and revisions 1 and 2 of both grades and the
compact derivative of `g1125`, and exited 0
([runs/release_1_8.rst](runs/release_1_8.rst)). The derivative meets its
area goal and every target of `g1125`. Every final DEF equals release 1.7's
byte for byte. CI takes 1,228 s at 8 threads.

Open:

- The DPU has not accepted the abstracts, nor the derivative's outline, pin
  positions or feed-point alignment (4 um lower on the bump array).
- The deck check drew 137 of the derivative's 150 windows (its first run and
  seeds 1 to 37) and 145 and 147 of the 176 of release 1.4's `g1125` and
  `g1250`, all clean. The rest lie over the memories, and on the released
  layouts also at the east and north edges
  ([runs/drc_windows.rst](runs/drc_windows.rst)).
- The derivative's register clock skew is 9.5 ps at SS against 1.4 ps, and its
  core clock flop skew 25.7 ps against 16.3 ps; every port budget is met.
- `make ir-estimate`, a bound, exits 1 on the derivative (VSS 3.00%) as on
  release 1.4 (2.96%) and revision 1 (3.08%, 3.14%).
- Items open since earlier releases (mutants that survive sign-off's benches,
  revision 2's frozen figures, the views stage's uncorrected tables, memory
  estimates) are listed in [runs/releases.rst](runs/releases.rst).

## Releases

Each release is described in [runs/releases.rst](runs/releases.rst), which
also says how to build an earlier one from its commit.

| Release | Commit | What changed | Run record |
|---|---|---|---|
| 1.0 | 55ed395 | first release: layout, hand-off views, integration notes | [release_1_0](runs/release_1_0.rst) |
| 1.1 | e937455 | power and drop at SS; timing models held to the layout | [release_1_1](runs/release_1_1.rst) |
| 1.2 | 3f1883a | hand-off SPEF and models from sign-off's extraction; same layout | [release_1_2](runs/release_1_2.rst) |
| 1.3 | 5c5864d | speed grade `g1250` on the same die and pins | [release_1_3](runs/release_1_3.rst) |
| 1.4 | 7635d0c | power recovery: 44.1 and 45.6 mW against 54.3 and 56.4 | [release_1_4](runs/release_1_4.rst) |
| 1.5 | 1610b84 | revision 1 of both grades by a functional ECO, 432 spare cells | [release_1_5](runs/release_1_5.rst) |
| 1.6 | 9691c3e | revision 2 in metal alone, 11 spare cells rewired; models re-issued | [release_1_6](runs/release_1_6.rst) |
| 1.7 | b343289 | compact derivative of `g1125` in 13,498 um2 | [release_1_7](runs/release_1_7.rst) |
| 1.8 | 4d6826d | hand-off records: runs table, deck windows by region; same layouts | [release_1_8](runs/release_1_8.rst) |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, ImageMagick, Python 3 with pytest (and the
system's python3-markdown-it for the README check), and the four
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The ASAP7 platform is used in place from
`$FLOW_HOME/platforms/asap7`.

`bash .ci/run` is the landing test and runs `make ci`. `make signoff
GRADE=g1125` (or `g1250`) builds a grade and signs off release 1.4, revision 1
and revision 2 in turn, and for `g1125` then the compact derivative, into
`build/GRADE/` and `build/g1125-compact/`. `make bench` runs the testbench,
`make layout` (`r1-layout`, `r2-layout`, `compact-layout`) builds a layout and
its views. [doc/build.rst](doc/build.rst) describes every target, the landing
checks and the views in [views/](views/).

## Documents

[specification](doc/specification.rst), [interface](doc/interface.rst),
[floorplan](doc/floorplan.rst), [integration notes](doc/integration.rst),
[Murphi models](doc/model_check.rst), [review table](doc/design_review.rst),
[runs](runs/table.rst).
