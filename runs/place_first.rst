First placement of the full netlist
===================================

The first netlist that synthesized at four engines (34,279 cells, 6,128
flip-flops) went through the floorplan, scan swap, power grid, global
placement, scan stitching, repair and detailed placement at the SS corner under
the flow's constraints. The outline was then 155.52 x 98.28 um of core, sized
for the 3,142 um2 of lane-band cells of that netlist.

Results
-------

The register-to-register paths of the core clock met with 7 ps to spare. The
only misses were the eight ``cfg_clk`` flip-flops, whose ``SE`` pins are reached
from ``scan_en``, which the constraints timed on ``core_clk``::

    [WARNING STA-1010] clocks core_clk and cfg_clk have no common period in reach.
    u_cfg_port/u_core_reset_sync/meta$_SDFF_PP1_/SE (SDFHx4_ASAP7_75t_L) 7936.55 8290.21 -353.66 (VIOLATED)

The repair cannot help a path whose window is a few picoseconds between two
unrelated clock edges. The flow's constraints now bound ``scan_en`` into the
``cfg_clk`` flip-flops like a crossing from its port, with no hold check, and
the path no longer appears in the second run.

Static drop of the first grid (M5 and M6 straps at 5.4 um, 1.6 um M8 and M9
mesh) came to 2.19% on VSS with the bump points as sources, over the
specification's 2%. The straps were doubled and the mesh widened, as the
floorplan document records.

The floorplan check also failed on this run, on 64 ``SE`` pins that it could
not trace to ``scan_en``. The repair had buffered ``scan_en`` with
``CKINVDC`` inverters, which the trace did not follow. The check now follows
them and counts inversions, so an ``SE`` pin behind an odd number of inverters
still fails.

Not checked
-----------

Hold, clock tree and routing are not part of this stage. Timing uses ideal
clocks and placement parasitics.
