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
ps). Revision 3, the current one, is laid out anew from the RTL of both grades
with release 1.4's floorplan, pins and abstract. The compact derivative of
`g1125` carries the same function in a die of 147.04 x 91.80 um (13,498 um2,
85% of the released die) with the same pin order.

![revision 3 of g1125](runs/layout.png)

Revision 3 of `g1125` (`make picture`): accumulators in four pairs along the
north edge, profile store at the east edge, lane band and engines along the
south edge, memories outlined in white.

## Targets

From the release runs of release 1.10 (commit 844c6ac): `release` and
`ir_sparse` of each layout, equal to the runs `record` that
[runs/signoff.csv](runs/signoff.csv) holds ([runs/release_1_10.rst](runs/release_1_10.rst),
[runs/revision_3.rst](runs/revision_3.rst)). Earlier releases' figures are in
[runs/releases.rst](runs/releases.rst).

| Target | Specification | `g1125` | `g1250` | `g1125` compact |
|---|---|---|---|---|
| sign-off | `SIGNOFF PASS` under `--release` | pass, 30 passed with `lock` and `record` | pass, 30 passed with `lock` and `record` | pass, 30 passed with `lock` and `record` |
| die area | at most 13,500 um2 for the derivative (15,833 locked) | 15,832 um2 | 15,832 um2 | 13,498 um2, 147.04 x 91.80 um |
| power, full-encode workload, SS | 49.9 mW (`g1125`), 51.9 mW (`g1250`) | 44.63 mW | 45.86 mW | 44.20 mW |
| power, sparse workload, SS | 41.1 mW (`g1125`), 42.5 mW (`g1250`) | 35.65 mW | 36.08 mW | 35.34 mW |
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888.8 ps or 800 ps, setup slack kept 25 ps or 18 ps | setup +65.5 ps | setup +26.3 ps | setup +51.8 ps |
| hold, every corner, 8 ps uncertainty | 0 ps | +8.2 ps at FF | +8.3 ps at FF | +9.2 ps at FF |
| register clock, scan shift | 4.0 ns; 10 ns, every chain shifting | met, +170 ps in `shift` | met, +167 ps in `shift` | met, +214 ps in `shift` |
| sustained ingress rate | 99% | 99.4% | 99.4% | 99.4% |
| SLVT share | 25% of cells | 8.20% | 9.43% | 6.31% |
| signal layers | M1 to M7 | no net above M7 | no net above M7 | no net above M7 |
| static IR drop, full encode, SS | 2% per rail | VDD 0.93%, VSS 1.08% | VDD 0.74%, VSS 1.09% | VDD 0.94%, VSS 1.21% |
| static IR drop, sparse update, SS | 2% per rail | VDD 0.81%, VSS 0.88% | VDD 0.64%, VSS 0.84% | VDD 0.80%, VSS 1.02% |
| abstract | release 1.4's | equal byte for byte | equal byte for byte | release 1.4's pins by name, layer, edge and rank |
| timing models against the layout (own check) | within the allowance by direction | no arc beyond | no arc beyond | no arc beyond |
| DRC, LVS, router | clean | clean | clean | clean |
| equivalence, routed netlist against the RTL | proved | equivalent | equivalent | equivalent |
| coverage, tests and mutants | 90% | 99.3% lines, 99.1% branches; 29 of 30 sign-off mutants; 16 register tests, 51 of 51 own mutants | the same | the same |
| spare cells | clusters for a later change in metal alone | 36 clusters, 432 cells, before the clock tree | 36 clusters, 432 cells | 37 clusters, 444 cells |

## Status

Closed: release 1.10 (commit 844c6ac, the source of the figures above) is
signed off. It is revision 3, as release 1.9 (commit 7c20686), with the same
layouts; it corrects the derivative's spare clusters in the specification
(37) and runs the pipeline model's variants on one thread, whose search
order is fixed. Revision 3 mends two faults of the earlier function: a
flush's late dirty-word clear that could erase a later update's write-back,
and a `RESET_SEEN` that missed core resets of one to three cycles. From fresh
clones, `make signoff` of each grade passed both grades and the compact
derivative with `--release`, with every own check, and exited 0
([runs/release_1_10.rst](runs/release_1_10.rst)). CI takes 2,225 s at 8
threads on a shared machine. Release 1.8 (commit 4d6826d) and earlier keep
both faults, and `tb/pending` lists the testbench's `flush` and `reset_core`
runs as open for revisions 1 and 2.

Open:

- The DPU has not accepted the abstracts, nor the derivative's outline, pin
  positions or feed-point alignment (4 um lower on the bump array).
- The deck check drew 134 and 137 of the 176 windows of `g1125` and `g1250`
  and 113 of the derivative's 150, all clean; the rest, mostly over the memories,
  are not drawn ([runs/release_1_9.rst](runs/release_1_9.rst)).
- The egress gap bounds of the interface document (four idle cycles inside a
  flush, eleven between flushes) were measured by random and directed
  simulation of the RTL, not proved.
- `make ir-estimate`, a bound, exits 1 on all three layouts (VSS 2.96%,
  2.99%, 3.00%), as on release 1.4; sign-off's drops hold 2%.
- Sign-off's mutants 21 and 92 survive its benches and are caught by the power
  check; control mutant 90 survives the design's own testbench, which is what
  sign-off counts at a release, and the power-recovery bench catches it;
  control mutant 108 survives, since no port sequence tells it apart
  ([runs/releases.rst](runs/releases.rst)).
- Items open since earlier releases (the views stage's uncorrected tables,
  memory estimates) are listed in [runs/releases.rst](runs/releases.rst).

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
| 1.9 | 7c20686 | revision 3: flush clear order and `RESET_SEEN` mended, laid out anew | [release_1_9](runs/release_1_9.rst) |
| 1.10 | 844c6ac | the derivative's spare clusters (37) in the specification; model variants on one thread; same layouts | [release_1_10](runs/release_1_10.rst) |

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, ImageMagick, Python 3 with pytest (and the
system's python3-markdown-it for the README check), and the four
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. The ASAP7 platform is used in place from
`$FLOW_HOME/platforms/asap7`.

`bash .ci/run` is the landing test and runs `make ci`. `make signoff
GRADE=g1125` (or `g1250`) builds the grade's layout and signs it off, and for
`g1125` then the compact derivative, into `build/GRADE/` and
`build/g1125-compact/`. `make bench` runs the testbench, `make layout`
(`compact-layout`) builds a layout and its views. The ECO scripts of revisions
1 and 2 stay in the tree and run at commit 4d6826d.
[doc/build.rst](doc/build.rst) describes every target, the landing checks and
the views in [views/](views/).

## Documents

[specification](doc/specification.rst), [interface](doc/interface.rst),
[floorplan](doc/floorplan.rst), [integration notes](doc/integration.rst),
[Murphi models](doc/model_check.rst), [review table](doc/design_review.rst),
[runs](runs/table.rst).
