Speed grade trial: release 1.2's layout at 800 ps
==================================================

Release 1.2's routed layout (final DEF sha256 ``bca2b2ce9f1d...``) was timed
under the constraints of grade ``g1250`` (core clock 800 ps, every other
figure unchanged) with sign-off's own parasitics of that layout, setup at SS
and hold at FF. ``make grade-trial`` runs ``scripts/grade_trial.tcl`` on
g1125's sign-off run (``build/g1125/signoff/release``) and
``scripts/grade_trial.py`` sorts the failing endpoints by class.

Failing endpoints
-----------------

From ``make grade-trial`` at commit bb94bc0::

    check  class                                        endpoints  worst ps
    setup  engine stage 1                                      26     -36.1
    setup  descriptor input                                     2     -35.7
    setup  reset-gated outputs                                  2     -19.2
    setup  egr_tready to the credit adder                       1      -6.6

No hold endpoint fails at FF, and no class that the plan does not name
fails. The worst path of each class, met or not:

=====================  ============  ===========
Path class             SS setup ps   FF hold ps
=====================  ============  ===========
engine stage 1         -36.1         +41.8
descriptor input       -35.7         +13.4
reset to dsc_ready     -19.2         +73.1
reset to egr_tvalid    -11.0         +87.6
reset to ing_tready    +1.8          +100.7
egr_tready input       -6.6          +27.0
into memories          +250.6        +15.7
out of memories        +133.7        +173.8
=====================  ============  ===========

The memory paths keep a wide margin at 800 ps, so they need no change.

Causes and planned fixes
------------------------

Engine stage 1 (``stage1_delta`` and ``coefficients`` to ``quad_row``, 26
endpoints). The worst path runs through the GF(2^8) partial products and the
quad XOR tree, which synthesis maps to ``FAx1`` cells used as three-input
XORs. At 888.8 ps the timing-driven placement had left them in RVT, where one
``FAx1`` takes 60 to 106 ps at SS, and five of them lie on the path. The
planned fix is the cheapest one: LVT or SLVT on these cells and upsizing,
which the layout's setup repair does once the clock is 800 ps. A register
inside stage 1 was held back unless the threshold swap and sizing fell short.

Descriptor input (``dsc_valid`` to ``dsc_ready_reg``, ``dsc_data[21]`` to
``credit_count``). The 450 ps budget outside leaves about 300 ps inside. The
ready flag is computed from ``count + push - pop`` compared with the queue
depth, a three-bit adder chain behind the late ``dsc_valid``. The planned fix
is an RTL change behind the grade parameter: the flag for either outcome is
worked out from ``count - pop`` alone, and ``push`` only selects between them.
The count incrementer behind ``dsc_data`` is left to sizing.

Reset-gated outputs (``core_rst_n`` to ``dsc_ready`` and ``egr_tvalid``).
These paths are combinational, from the west-edge pin at y = 30.5 um to the
south-edge pins at x = 110.8 um (``dsc_ready``) and 123.9 um
(``egr_tvalid``), so at least 141 um and 154 um of wire. Inside the block,
``dsc_ready`` has 800 - 180 - 450 - 27 = 143 ps and uses 162 ps. The router chose the trunk's
layers freely and repair placed four repeaters on it, all SLVT already. The
planned fix is a designed route: the trunk
nets kept to M6 and M7, where the wire has about a third of M2's resistance,
so that few repeaters are needed, and the gating cells at the output pins.

``egr_tready`` to the flush engine's credit (-6.6 ps). The pop selects between
two sums that are ready early, but synthesis merged the select into an adder
chain in LVT. Sizing and SLVT on that short path are the planned fix.
