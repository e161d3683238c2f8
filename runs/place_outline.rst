Placement at the sized outline
==============================

The netlist of the second synthesis (34,419 cells, 6,499 flip-flops) has
3,269 um2 of lane-band cells, against 3,142 um2 in the first. At the first
outline its band started at 47.9%. The core was widened from 155.52 to
161.89 um at the same height, which puts the band back at 46.0%, and the grid
moved to the final straps and bump points.

Results
-------

============================================ =============== ==============
Figure                                       First outline   Final outline
============================================ =============== ==============
core (um)                                    155.52 x 98.28  161.89 x 98.28
lane band starting utilization               47.9%           46.0%
block average starting utilization           48.3%           45.8%
setup WNS, functional mode (ps)              +33.1           +44.4
setup TNS, functional mode (ps)              0               0
setup WNS, shift mode (ps)                   not run         +203.9
global route usage, overflow                 not run         17.9%, none
static drop VDD / VSS (activity 0.2)         0.78% / 1.24%   0.74% / 1.20%
============================================ =============== ==============

Timing is at the SS corner with the derates and uncertainty of the
constraints, ideal clocks and placement parasitics. The run took 37 s on six
threads (floorplan 1.6 s, scan swap 0.4 s, power grid 0.7 s, global placement
11.8 s, stitching 9.9 s, repair and detailed placement 12.5 s).

The worst functional paths::

    dsc_valid (input, 450 ps) -> u_dispatch/dsc_ready_reg        +44.4 ps
    gen_lane[8].u_lane/coefficients[17] -> gen_engine[2].u_engine/pair_row[68]   +48.5 ps

The first enters the dispatcher after its 450 ps of input delay and passes
three ``FAx1`` cells of a count comparison (8 cells, the flop 37 um north of
the pin). The second is the GF(2^8) multiply and quad XOR of stage 1, mapped
to ``FAx1`` sum outputs used as three-input XOR (9 cells). Its coefficient
flop stands at x = 133.6 um, east of the lane band, where the loader's
coefficient registers pull it, and 30 um from the engine's register. Neither
path is long for lack of a pipeline stage.

The scan chains hold 432 or 433 ``core_clk`` flops each and 8 ``cfg_clk`` flops
in chain 15. The floorplan check passed, and each of its four bad cases under
``tests/cases`` made it fail.

Not checked
-----------

The drop figures come from the placement database with a uniform activity,
not from the workload. Hold and clock skew wait for the clock tree.
