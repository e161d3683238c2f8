Hand-off extraction
===================

Run ``extraction``: the parasitics that the views stage writes the timing
models from and hands off as ``build/backend/views/lrc_updater.spef``, held to
sign-off's, on the final layout of release 1.0 (the DEF of every release
since is equal to it byte for byte).

Why the finish stage's extraction differs
-----------------------------------------

Up to release 1.1 the views stage read the finish stage's SPEF, which the
place-and-route tool's own extractor writes. Sign-off extracts afresh with
OpenROAD's extractor (its log in ``build/signoff/release/parasitics/SS.log``):
the kit's ``rcx_patterns.rules``, ``define_process_corner -ext_model_index 0``,
the kit's cut resistances set on the cut layers (V1 to V3 17.2 ohm a cut, V4
and V5 11.8, V6 and V7 8.2, V8 and V9 6.3, V0 none), segments merged up to
50 ohm, couplings under 0.1 fF grounded. Its three files (SS, TT, FF) are
equal, since the kit has one set of rules.

The two extractions were compared net by net with ``scripts/spef_compare.py``
(total capacitance of each net as the SPEF's ``*D_NET`` figure, couplings
included; resistance as the sum of the net's resistors), the finish stage's
file against sign-off's SS file:

=================================== =================== ===================
Figure                              Capacitance         Resistance
=================================== =================== ===================
median over the 41,254 common nets  +16.8%              -2.0%
worst net                           +230.5% (a net of   -28.5% (``_0231_``,
                                    0.009 fF)           144 ohm for 202)
nets beyond 1%                      41,094 (99.6%)      38,694 (93.8%)
sum over all nets                   51.0 pF for 46.5    
                                    (+9.7%)             
=================================== =================== ===================

The finish stage's file also has 37 nets that sign-off's lacks, the ports
that nothing reads (``dsc_data[63:27]``), with their pin
capacitance alone. Of the total capacitance the place-and-route extractor
puts 36.7 pF to ground and 14.3 pF into couplings; sign-off's puts 23.6 pF
and 22.8 pF.

Each suspect was tried on the final database in the place-and-route tool,
with its extraction written afresh:

- The process corner of the rules: the rules file holds one model, and the
  SPEF with ``define_process_corner -ext_model_index 0`` is equal byte for
  byte to the one without.
- The cut resistances: the tool's database already holds 17.2, 11.8, 8.2 and
  6.3 ohm on the cut layers after the platform's ``setRC.tcl``, the same as
  sign-off's; setting them again on the layers changes no byte.
- The extractor itself: the place-and-route tool's log shows an engine of its
  own (41,291 nets, 458,551 pieces of metal, 245,646 couplings), where
  sign-off's shows OpenROAD's (44,862 nets, 365,650 segments, 462,899
  couplings). This is the cause. No option of that extractor was found that
  reproduces OpenROAD's.

The hand-off extraction
-----------------------

``flow/extract.tcl`` (``make extract``, part of ``make views``) therefore runs
in OpenROAD on the final DEF with the technology, cell and memory LEFs, sets
V0 to 0 and V1 to V9 to the cut resistances of ``flow/settings.tcl`` (the
kit's values, which the drop estimate uses too), defines process corner 0,
extracts with the kit's rules on one thread and blanks the SPEF's date line.
It took 29 s and 0.56 GB in ``make views``. The views stage reads its output
(``build/backend/handoff.spef``) for both models and copies it into the views.

``make views-check-spef``, part of ``make views-check``, compares it with
sign-off's SS and FF files of run ``release`` and fails on any net beyond 1%
in capacitance or resistance, on a median beyond 1%, or on a net that only one
file has. On this layout:

=================== ========== ========== ========== ========== ===========
Against sign-off's  C median   C worst    R median   R worst    Nets beyond
                                                                1% (C, R)
=================== ========== ========== ========== ========== ===========
SS                  0.000%     0.000%     0.000%     0.000%     0, 0
FF                  0.000%     0.000%     0.000%     0.000%     0, 0
=================== ========== ========== ========== ========== ===========

The files are in fact equal line for line but for the date. The check
rejects a copy of the hand-off SPEF whose first net's capacitance gained a
leading digit (``tests/cases/spef_compare_cap_raised.sed``, run by ``make
views-check-cases``) with exit 1 and the message ``capacitance: 1 nets
(0.00%) beyond 1%``.

The ECO and finish stages
-------------------------

These two stages keep the place-and-route tool's extraction. Their repairs
and reports are the flow's own judgment, and on this layout that extraction
reads setup 12.9 ps worse than sign-off (finish stage: +39.8 ps at SS against
sign-off's +52.7 ps), so it is margin for setup, while hold reads the same
within 0.1 ps (+8.6 ps against +8.66 ps at FF). Because it has more
capacitance, it is not by itself a bound for hold; hold is judged by sign-off
on its own extraction. Changing their extraction would change the ECO's
repairs and so the layout that release 1.0 signed off, which no report calls
for.
