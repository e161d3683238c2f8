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

## Status

The design is signed off: the whole sign-off of the layout that `make layout`
builds from commit a6dd73a ends SIGNOFF PASS (run `final`), the
sparse-workload IR run passes, and the project's own checks pass on the same
layout. Nothing is pending. The figures below come from
`build/signoff/final/report.json`, `build/signoff/ir_sparse` and
`make own-checks` of that commit; short excerpts are in
[runs/signoff_final.rst](runs/signoff_final.rst), and `runs/signoff.csv` holds
the recorded figures. A `make signoff` from a clean checkout of the earlier
commit cc2aad3 also ended SIGNOFF PASS, with every recorded figure within its
2%, and its own checks passed.

RTL freeze: the RTL of commit 2f1a963. The outline was fixed at freeze
(`runs/floorplan_freeze.rst`): core 155.47 x 98.28 um, die 157.63 x 100.44 um,
where the lane band starts at 46.0% and the block at 47.7%. One change came
after freeze, with its reason from a review: the register port's hold-off
after a register-port reset (review row L1, commit a6dd73a).

| Target (specification) | Limit | Measured |
|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | 888.8 ps (1.125 GHz) | setup slack +52.7 ps (func, SS); +113.7 ps TT, +138.8 ps FF |
| hold, every corner, 8 ps uncertainty | 0 ps | +8.7 ps (FF), +12.5 ps (TT), +21.5 ps (SS) |
| register clock | 4.0 ns (250 MHz), asynchronous | met; 8 crossings to their schemes |
| scan shift, 16 chains | 10 ns | setup +178 ps (SS); every chain shifts (own check) |
| port budgets | ingress 360 ps, descriptor 450 ps, egress 400 ps, register port 1.8 ns | constraints check passes; port register skew 11.5 ps |
| latency, ingress register to accumulator write | 7 cycles | 5 (RTL assertion, bench) |
| forwarding into the next update of a row | 1 cycle | distances 1 and 2 forwarded, no stall (bench `test=hazard`) |
| sustained ingress rate | 99% | 99.4% (bench `test=workload`) |
| SLVT share | 25% of cells | 7.9% (own check) |
| outline | near 1.6:1, long edge south | die 157.63 x 100.44 um (1.57), core 155.47 x 98.28 um |
| starting utilization of the lane band | 46% | 46.0% (block 47.7%) |
| signal layers | M1 to M7 | no net above M7 |
| static IR drop per rail, full-encode workload | 2% | VDD 0.80%, VSS 1.01% at 58.1 mW (TT) |
| static IR drop per rail, sparse partial update | 2% | VDD 0.66%, VSS 0.80% at 47.6 mW (TT) |
| size | about 48,000 cells | 34,218 synthesized, 39,942 placed (cell area 6,043 um2) |
| DRC, LVS, router | clean | 0 violations beyond the stock blocks' rules; LVS passes |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.4% and 99.4%; 30 of 30 and 19 of 20 |

Open and known:

- The DPU top-level owner has not yet taken the abstract.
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
  level. The hand-off views are built by `make views` into
  `build/backend/views/` and are not committed.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), OpenROAD,
Yosys, Verilator, KLayout, Python 3 with pytest, and the four tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. The ASAP7 platform is used in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of every landing: `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants; model tests; synthesis to placement; floorplan check; equivalence of the placed netlist with the RTL; the early sign-off of the placed design |
| `make bench`, `make bench4` | the testbench's twelve runs in Verilator and in the four-state simulator |
| `make model`, `make model-test` | the Murphi models (outside CI) and the reference model's tests |
| `make layout` | everything from synthesis to GDS and the hand-off views |
| `make signoff` | `make layout`, the whole sign-off, and the project's own checks (floorplan, scan shift, four-state reset, Vt mix) |

`build/` holds every result and is never committed.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with clocking, pipeline and budgets
- [doc/interface.rst](doc/interface.rst): ports, descriptors, registers, ordering and resets
- [doc/floorplan.rst](doc/floorplan.rst): outline, regions, pins and power grid
- [doc/model_check.rst](doc/model_check.rst): the Murphi models
- [doc/design_review.rst](doc/design_review.rst): the review table
- [runs/table.rst](runs/table.rst): the runs and their records
