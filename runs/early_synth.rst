Early sign-off of the constraints on the synthesized netlist
============================================================

Before the sign-off configuration existed, the early run was made on the
synthesized netlist with a scratch configuration that holds the locked limits,
the two modes ``func`` and ``shift``, the three macros and the scan ports as
inserted later. It reads both modes at the three corners with ideal clocks.

The first run failed one item::

  FAIL  sdc          20 of 21 items passed, 74 s
          fail input_delay/func: core_rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.18] ns as written at SS)

The locked limits give no budget for ``core_rst_n``, which matches none of
the interface prefixes. Its 180 ps input delay comes from the specification
(Clocks, resets and modes), which places the reset flop beside the block, so
that the path through the handshake gates to ``ing_tready``, ``dsc_ready`` and
``egr_tvalid`` keeps about 320 ps. A ``[[timing.port]]`` entry for
``core_rst_n`` in mode ``func`` with ``input_ns = [0.0, 0.18]`` states that
budget, and the second run passed every item::

  PASS  constrained  19 of 19 items passed, 75 s
          note: timed by set_max_delay alone, with no port budget: cfg_wdata[10], cfg_wdata[11], cfg_wdata[12], cfg_wdata[13], cfg_wdata[14] and 26 more
  PASS  sdc          21 of 21 items passed, 76 s
  figures: timed_endpoints=14750 exceptions=12 excepted_endpoints=1256 max_delays_ns=7.4664
  SIGNOFF PARTIAL lrc_updater (not signed off): 4 passed; not applicable: placement; ...

====================== ========== ========== ============== ===========
Run                    lock       sdc        constrained    exceptions
====================== ========== ========== ============== ===========
without the reset port pass       20 of 21   19 of 19       3 of 3
with the reset port    pass       21 of 21   19 of 19       3 of 3
====================== ========== ========== ============== ===========

The note is expected. ``cfg_wdata[31:1]`` reach only the core domain, where
their paths are bounded by the crossing's maximum delay, which adds the 1.8 ns
port budget to one core period.

Not checked: taps (a netlist has none), and whether the scan ports' delays and
the crossing bounds match a path once the chains are stitched.
