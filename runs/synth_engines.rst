Engine count at first synthesis
===============================

The number of global-parity engines moves the size of the block more than any
other parameter, and the specification accepts 2 to 4. The first RTL that
parsed was synthesized at each value with the same constraints (mode ``func``),
libraries (SS, LVT) and settings, by ``make synth-engines``. The value whose
cell count comes nearest the planned 48,000 cells is kept.

====== ======= ========= ============== ========== ===========================
Engine Cells   Registers Std-cell area  Total area Setup estimate, core_clk
count                    (um2)          (um2)
====== ======= ========= ============== ========== ===========================
2      25,549  5,161     3,717          7,370      met, 27 ps to spare
3      30,933  5,497     4,451          8,104      missed by 189 ps
4      34,722  5,835     4,961          8,614      missed by 181 ps
====== ======= ========= ============== ========== ===========================

The total area includes the ten macros (3,653 um2). Each engine adds about
4,600 cells and 340 registers. All three counts lie below 48,000, so 4 engines
is the nearest and stays the delivered value, as the specification plans. The
difference to 48,000 is expected to shrink in the layout, which adds the scan
multiplexers' area by swapping flops, the clock tree, port buffers and timing
repair.

The setup figures are the synthesis estimate of the layout with ideal clocks.
At 3 and 4 engines the worst paths start at input ports (``ing_tvalid``) and
end in counters, which is an RTL matter recorded in ``synth_first.rst``. The
2-engine build met the clock with the same RTL, so the engine columns are not
what misses it.

Not checked here: the layout of the 2- and 3-engine builds, and equivalence of
any build but the 4-engine one.
