First synthesis of the full RTL
===============================

The first RTL that parsed was synthesized at 4 engines at the SS corner under
the functional constraints. It is equivalent to the RTL (``equivalence_synth.rst``)
but misses the core clock by the synthesis estimate of the layout, and the
misses start at input ports.

Cause
-----

Counted from the ports, each interface has its external delay (360 ps for
ingress, 400 ps for egress, 450 ps for descriptors) and the specification's
budget leaves the rest of the cycle for the input buffer and the wire to the
port register. Several ports instead enter arithmetic or wide enables in the
same cycle. The worst endpoints, timed with ideal clocks and before repair:

=========================== ============================================ ==========
Start                       End                                          Slack (ps)
=========================== ============================================ ==========
``ing_tvalid``              ``u_cfg_regs/stalls[29]``, ``beats[31]``     -181
                            (32-bit counters of the handshake)
``ing_tvalid``              ``u_hazard/credit[11]`` (credit counter)     -147 to -184
``egr_tready``              ``u_egress/entry[*][*]`` (enable of every    -147 to -156
                            FIFO word, 664 endpoints)
``dsc_valid``               ``u_dispatch/descriptor[*][*]``              -23 to -33
``u_flush/fetch_half``      ``u_flush/fetch_blocks[9]``                  -47
``u_dispatch/entry[0][24]`` ``u_loader/pin_address[2]``                  -34
``u_flush/word[0][4]``      ``u_flush/word[0][2]``                       -16
=========================== ============================================ ==========

The counters and the FIFO enables need a register between the port and the
arithmetic or the enable tree: the event counted one cycle later, and the FIFO
written from the registered handshake. The last three paths are internal and
within reach of repair in the layout.

The synchronized core reset also reaches the write masks of the accumulator
macros through the initialization logic (``u_core_reset_sync/stage_two`` to
``u_accumulator/gen_half[*].u_local/u_macro/wmask_in``, -389 ps before repair,
through nets of 143 and 250 loads). The layout will buffer these nets, but the
path is long and should be checked again after placement.

Threshold voltage
-----------------

========================= ======== ========= ============= ============ =========
Libraries                 Cells    Registers Std-cell area Core clock   SLVT share
                                             (um2)         estimate
========================= ======== ========= ============= ============ =========
LVT                       34,722   5,835     4,961         -181 ps      0%
LVT and SLVT              34,848   5,835     4,962         -137 ps      1.5%
========================= ======== ========= ============= ============ =========

SLVT gains 44 ps on the estimate at 1.5% of the cells, far below the
specification's 25%, so both flavours stay enabled. It cannot close the port
paths above, which need the RTL change. With the three counters' events
registered in a trial copy of the RTL, the worst path moved to
``u_hazard/credit[11]`` and the miss stayed at 173 ps, so each of those port
paths must be mended before the estimate can meet the clock.

Later RTL
---------

The RTL then registered the three counters' events. Synthesized again with the
same settings, the counters come within 13 ps and the other port paths remain:

============================== ========================= =========================
Figure                         First RTL                 Counter events registered
============================== ========================= =========================
Cells                          34,848                    34,118
Registers                      5,835                     6,130
Std-cell area (um2)            4,962                     4,969
SLVT share                     1.5%                      4.2%
Core clock estimate            -137 ps                   -130 ps
Worst start, before repair     ``ing_tvalid`` (counters) ``egr_tready`` (-144 ps),
                                                         ``ing_tvalid`` (credit,
                                                         -143 ps), ``dsc_valid``
                                                         (-27 ps)
============================== ========================= =========================

The initialization flag ``u_init/clearing`` now drives the write masks of all
eight accumulator macros (512 pins), -250 ps before buffering.

The RTL then took ``egr_tready``, ``ing_tvalid`` and ``dsc_valid`` through
registers as well. At 33,653 cells and 6,256 registers (4.3% SLVT) the
synthesis estimate meets the core clock with 91 ps to spare, and its latest
path runs from ``core_rst_n`` through the reset gate to ``dsc_ready``, which the
180 ps reset budget covers.

Not checked: hold (synthesis does not time it), the ``shift`` mode (only the
early sign-off reads it), and any path after placement.
