Outline at RTL freeze
=====================

The RTL was frozen with the exact write-back room check, the registered macro
write controls and the shallower port logic. Its synthesis has 33,653 cells
and 6,256 flip-flops, and the lane band holds 3,140 um2 of cells in the scan
netlist, against 3,269 um2 in the netlist that sized the previous outline. At
the 161.89 x 98.28 um core the band therefore started below its target::

  utilization: lane band 44.2% (3140 um2 of cells in 7106 um2), block 44.8% (5458 um2 in 12171 um2 outside macros)

Outline
-------

The outline was derived again by the rules of the floorplan document. The
height stays at 98.28 um, the only height near 1.6:1 on which every macro ends
less than one halo below the north edge. The core was narrowed to 155.47 um
(2,879 sites), which gives a band of 108.81 x 62.72 um and puts it at 46.0%::

  utilization: lane band 46.0% (3140 um2 of cells in 6825 um2), block 47.3% (5458 um2 in 11540 um2 outside macros)

The south pins still fit. A lane slice is 6.80 um wide and takes its 33 pins at
0.206 um, and the 232 pins east of the band lie at 0.201 um, about 4.2 M5
tracks. The floorplan check now also holds every pin to a track of its layer
and to the layer's spacing from its neighbour. The accumulator row keeps four
8 um channels, and the centre channel narrows from 14.2 to 9.6 um, which still
leaves 7.6 um of rows over the stage 2 root.

The die is 157.63 x 100.44 um, so the bump points on the 40 um pitch do not
change. The grid stage found every point on an M9 strap of its net and wrote
the same 20 power sources as before: VDD at x = 10, 50, 90 and 130 um and
y = 12, 52 and 92 um, and VSS at x = 30, 70, 110 and 150 um and y = 32 and 72 um.

Accumulator pairs
-----------------

The router left 12 markers between the two macros of each back-to-back pair.
The floorplan had put them 0.01 um apart, and their M1 to M3 obstructions need
0.018 um. The MY macro's origin is now the first site that leaves that spacing,
which puts the macros 0.064 um apart (one site further than before) and makes
a pair 16.78 um wide. The pairs of window 1 are now placed from the east end of
the band rather than from the west, so that the last channel stays at 8 um.
Because the macros move in the floorplan, the grid is laid on them where they
stand. The floorplan check now holds the pair spacing and requires a via from
M5 on every M4 supply stripe of every macro.

One VSS strap (x = 17.52 to 17.64 um) overlaps the west ends of the supply
stripes of the local macro of pair {window 0, half 0} by 0.042 um, which is too
narrow for a via::

  [WARNING PDN-0110] No via inserted between M4 and M5 at (17.5980, 64.8000) - (17.6400, 64.8960) on VSS

The grid stage gives 44 of these warnings, one for each VSS stripe of that
macro. Each of those stripes is still fed at its other crossings, and the
check finds no stripe without a via.

Results
-------

Both columns are the frozen netlist, placed by the same stages on six threads.

============================================ =============== ==============
Figure                                       Before          After
============================================ =============== ==============
core (um)                                    161.89 x 98.28  155.47 x 98.28
gap inside an accumulator pair (um)          0.010           0.064
lane band starting utilization               44.2%           46.0%
block average starting utilization           44.8%           47.3%
placed design area, macros included          60%             62%
setup WNS, functional mode (ps)              +22.9           +32.0
setup TNS, functional mode (ps)              0               0
setup WNS, shift mode (ps)                   +231.4          +174.3
hold WNS (ps)                                +18.1           +6.3
global route usage, overflow                 18.0%, none     19.2%, none
static drop VDD / VSS (activity 0.2)         0.74% / 1.19%   0.77% / 1.22%
macro supply warnings of the grid stage      0               44
============================================ =============== ==============

Timing is at the SS corner with the derates and uncertainty of the
constraints, ideal clocks and placement parasitics. The layout stages took
31 s (floorplan 1.8 s, scan swap 0.4 s, power grid 0.7 s, global placement
9.1 s, stitching 9.0 s, repair and detailed placement 9.8 s).

The worst functional path is now a port-to-port path through the reset gate of
``dsc_ready``, from ``core_rst_n`` on the west edge to the pin at the east end
of the south edge. Its 180 ps of input delay and 450 ps of output delay leave
232 ps for the buffered wire across the block and the gate::

    core_rst_n (input, 180 ps) -> dsc_ready (output, 450 ps)             +32.0 ps
    dsc_valid (input, 450 ps) -> u_dispatch/dsc_ready_reg                +48.8 ps
    gen_lane[1].u_lane/stage1_delta[4] -> gen_engine[2].u_engine/quad_row[4]   +57.1 ps

At the old outline the worst path was a stage 1 multiply from a lane's
coefficient register into ``quad_row`` (+22.9 ps). In the narrower band those
paths now have 57 ps or more. The worst hold paths run from the
ingress pins into the stage 0 registers (``ing_tdata[101]`` to
``gen_lane[3].u_lane/entry_new[5]``, +6.3 ps), at SS with ideal clocks.

The floorplan check passed, with chains of 416 or 417 ``core_clk`` flops and 8
``cfg_clk`` flops. Each of its seven bad cases under ``tests/cases`` made it
fail. Three of them are new: a pair 0.01 um apart (``pair_abutted``), a south
pin 10 nm off its track (``pin_off_track``) and the dirty-state memory without
its supply vias (``macro_without_vias``).

Not checked
-----------

The clock tree and routing were not run on this placement, so the removal of
the 12 markers between the paired macros is not yet confirmed by the router.
Hold at the FF corner, clock skew and the sign-off timing wait for the clock
tree. The drop figures come from the placement database with a uniform
activity, not from the workload.
