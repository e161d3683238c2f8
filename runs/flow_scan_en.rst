Layout constraints with scan_en free
====================================

The layout flow reads ``constraints/lrc_updater.sdc`` without a mode, so that
``scan_en`` stays free and both the functional paths and the shift paths get
setup and hold repair. To check that file in the flow before the layout
landed, the flow's placement stages (floorplan, scan swap, power grid, global
placement, scan stitching, repair) were run on a synthesis of the RTL of the
time in a scratch folder, on four cores.

Cause and fix
-------------

The first run ended with a setup miss of 354 ps on eight endpoints, all of
them ``SE`` pins of the ``cfg_clk`` flops (``u_cfg_port/u_ack_sync/meta``,
``u_cfg_port/reset_seen`` and the rest of chain 15). ``scan_en`` has its input
delay on ``core_clk``, and with the functional periods of 888.8 ps and 4 ns the
timer paired edges of the two unrelated clocks that lie 354 ps apart, and
warned that the clocks have no common period in reach. In the signed-off modes
this path does not exist, because ``func`` holds ``scan_en`` at 0 and
``shift`` runs both clocks at 10 ns.

In the flow's own mode the path from ``scan_en`` to ``cfg_clk`` endpoints is
now bounded like a crossing: the port budget (30% of the core period) plus one
core period, with no hold check.

================================= ========= ========= ======== ==============
Run                               Setup WNS Setup TNS Hold WNS Utilization
================================= ========= ========= ======== ==============
before, scan_en to cfg_clk timed  -353.7 ps -2829 ps  -9.5 ps  62.1%
after, that path bounded          +34.5 ps  0         +14.3 ps 62.6%
================================= ========= ========= ======== ==============

The global router's estimate after the second run put 6.5% of the die above
the capacity of detailed routing, with the tightest spot at 120%.

The placed, stitched and repaired netlist of the second run (6,222 scan flops)
was proved equal to the RTL it was synthesized from, with ``scan_en`` held at
0, in 20 seconds. The early sign-off of that placement, with the ``core_rst_n``
budget of ``early_synth.rst``, passed lock, placement (taps), sdc, constrained
and exceptions in both modes.

Not checked: clock tree, routing and extraction, and hold at the fast corner;
the run stopped after placement.
