Runs
====

One row for each run that decided something. WNS and TNS are setup figures
of mode ``func`` at the SS corner; hold is the worst of SS and FF where the
stage reaches the clock tree, else the SS estimate with ideal clocks. Area is
the standard-cell area; utilization is given where it was the point of the
run. Each row names the record that explains it, by its file name in
``runs/`` (``compact_floorplan`` is ``runs/compact_floorplan.rst``). A figure
that the record does not keep reads "not recorded".

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth_engines``, 2 engines
     - synthesis
     - +27
     - 
     - 
     - 
     - 
     - 3,717
   * - ``synth_engines``, 3 engines
     - synthesis
     - -189
     - 
     - 
     - 
     - 
     - 4,451
   * - ``synth_engines``, 4 engines, LVT
     - synthesis
     - -181
     - 
     - 
     - 
     - 
     - 4,961
   * - ``synth_first``, LVT and SLVT
     - synthesis
     - -137
     - 
     - 
     - 
     - 
     - 4,962
   * - ``flow_scan_en``, before
     - placement
     - -353.7
     - -2,829
     - -9.5
     - 
     - 
     - 62.1% of core
   * - ``flow_scan_en``, after
     - placement
     - +34.5
     - 0
     - +14.3
     - none
     - 
     - 62.6% of core
   * - ``place_first``
     - placement
     - +33.1
     - 0
     - 
     - 
     - 
     - band 47.9%
   * - ``place_outline``
     - placement
     - +44.4
     - 0
     - +18.1
     - none (17.9% of tracks)
     - 
     - band 46.0%
   * - ``backend_first``, first placement
     - sign-off (timing, layout, decks)
     - -11.9
     - -22.9
     - +8.4
     - none
     - 0 on nets, 12 between macros
     - 5,951
   * - ``backend_first``, second placement
     - sign-off (timing, layout, decks)
     - +37.9
     - 0
     - +6.9
     - none
     - 0 on nets, 12 between macros
     - 5,940
   * - ``backend_first``, third placement
     - sign-off (timing, layout, decks)
     - +56.4
     - 0
     - +9.1
     - none
     - 0 on nets, 12 between macros
     - 6,101
   * - ``floorplan_freeze``
     - placement
     - +32.0
     - 0
     - +6.3
     - none (19.2% of tracks)
     - 
     - band 46.0%
   * - ``pdn_ir``
     - sign-off (power, ir)
     - +38.9 (flow)
     - 0
     - +7.3 (flow)
     - none
     - 0
     - VSS drop 2.23%
   * - ``memory_clock_gates``, before (``int2``)
     - whole sign-off
     - +34.9
     - 0
     - +9.1
     - none
     - 0
     - 5,977; VSS drop 2.22%
   * - ``memory_clock_gates``, after (``int3``)
     - whole sign-off
     - +45.5
     - 0
     - +9.4
     - none
     - 0
     - 6,000; VSS drop 0.96%
   * - ``signoff_final``, commit cc2aad3
     - whole sign-off, recorded
     - +45.5
     - 0
     - +9.4
     - none
     - 0
     - 6,000; SIGNOFF PASS
   * - ``signoff_final``, commit a6dd73a (register-port hold-off)
     - whole sign-off, recorded
     - +52.7
     - 0
     - +8.7
     - none
     - 0
     - 6,043; SIGNOFF PASS
   * - ``signoff_release``, commit 8c4e8a8 (stage scripts, views committed)
     - whole sign-off, ``--release``
     - +52.7
     - 0
     - +8.7
     - none
     - 0
     - 6,043; SIGNOFF PASS, layout equal to ``final``
   * - ``release_1_0``, commit 55ed395, fresh clone
     - ``make signoff``, ``--release``
     - +52.7
     - 0
     - +8.7
     - none
     - 0
     - 6,043; SIGNOFF PASS, release 1.0
   * - ``power_ss``, full encode (``ss_full``) and sparse (``ss_sparse``), layout of release 1.0
     - sign-off (power, ir) at SS, recorded
     - 
     - 
     - 
     - 
     - 
     - 54.3 and 44.7 mW; VSS drop 1.21% and 0.92%
   * - ``views_timing``, models of release 1.0, then with the writer's timer fix
     - own check of the views against the layout (``make views-check``)
     - 
     - 
     - 
     - 
     - 
     - 93, then 69 arcs beyond their allowance (FF, 46.08 fF, pessimistic)
   * - ``release_1_1``, commit e937455, fresh clone
     - ``make signoff``, ``--release``
     - +52.7
     - 0
     - +8.7
     - none
     - 0
     - 6,043; SIGNOFF PASS, release 1.1; views check lists 69 arcs
   * - ``extraction``, layout of release 1.0, hand-off extraction against sign-off's
     - own comparison of parasitics (``make views-check-spef``)
     - 
     - 
     - 
     - 
     - 
     - 0 of 41,254 nets beyond 1% in C or R (place-and-route extraction: C +16.8%, R -2.0%, median)
   * - ``views-check``, models from the hand-off extraction, allowance by direction
     - own check of the views against the layout (``make views-check``)
     - 
     - 
     - 
     - 
     - 
     - 5 arcs beyond their allowance (reset to output, 46.08 fF, optimistic by up to 2.96 ps)
   * - ``release_1_2``, commit 3f1883a, fresh clone
     - ``make signoff``, ``--release``
     - +52.7
     - 0
     - +8.7
     - none
     - 0
     - 6,043; SIGNOFF PASS, release 1.2; views check lists 5 arcs
   * - ``grade_trial``, release 1.2's layout at 800 ps (``make grade-trial``)
     - sign-off parasitics, ``g1250`` constraints
     - -36.1
     - -446.1
     - +8.7
     - 
     - 
     - 6,043; 31 endpoints fail in 4 classes (``speed_grade_trial``)
   * - ``g1250`` run A, no grade settings
     - sign-off timing
     - +23.9
     - 0
     - +9.6
     - none
     - 
     - reset to ``dsc_ready`` +50.0 (``speed_grade_closure``)
   * - ``g1250`` run B, reachable ends, reset trunk on M6-M7
     - whole sign-off
     - +35.4
     - 0
     - +8.2
     - none
     - 0
     - 6,164; SIGNOFF PASS; views check 28 arcs, VSS 1.24%
   * - ``g1250`` run F, output buffers at their pins, ``BUFx6f`` on reset outputs
     - whole sign-off
     - +21.7
     - 0
     - +9.2
     - none
     - 0
     - 6,083; SIGNOFF PASS; views check 4 arcs, VSS 1.42%
   * - ``g1250`` run H, every clock buffer out of short rows
     - sign-off timing, power, drop
     - +13.2
     - 0
     - +8.1
     - none
     - 
     - views check 18 arcs, VSS 1.22%
   * - ``g1250`` run I, leaf buffers out of short rows, commit e3a8360
     - whole sign-off
     - +36.0
     - 0
     - +8.9
     - none
     - 0
     - 6,100; SIGNOFF PASS; views check 11 arcs, VSS 1.24%
   * - ``release_1_3``, commit 5c5864d, fresh clone, ``g1125``
     - ``make signoff``, ``--release``
     - +52.7
     - 0
     - +8.7
     - none
     - 0
     - 6,043; SIGNOFF PASS, release 1.3; views check lists 5 arcs
   * - ``release_1_3``, commit 5c5864d, fresh clone, ``g1250``
     - ``make signoff GRADE=g1250``, ``--release``
     - +36.0
     - 0
     - +8.9
     - none
     - 0
     - 6,100; SIGNOFF PASS, release 1.3; views check lists 11 arcs
   * - gated layouts, working build of commit 1e81f14, ``g1125``
     - whole sign-off, ``--release``
     - +62.3
     - 0
     - +9.9
     - none
     - 0
     - 5,820; SIGNOFF PASS; 44.08 mW full, 35.30 mW sparse (``power_recovery``); views check 30 arcs
   * - gated layouts, working build of commit 1e81f14, ``g1250``
     - whole sign-off, ``--release``
     - +29.4
     - 0
     - +9.1
     - none
     - 0
     - 5,881; SIGNOFF PASS; 45.64 mW full, 35.97 mW sparse (``power_recovery``); views check 16 arcs
   * - ``release_1_4``, commit 7635d0c, fresh clone, ``g1125``
     - ``make signoff``, ``--release``
     - +62.3
     - 0
     - +9.9
     - none
     - 0
     - 5,820; SIGNOFF PASS, release 1.4; 44.08 mW; views check lists 30 arcs
   * - ``release_1_4``, commit 7635d0c, fresh clone, ``g1250``
     - ``make signoff GRADE=g1250``, ``--release``
     - +29.4
     - 0
     - +9.1
     - none
     - 0
     - 5,881; SIGNOFF PASS, release 1.4; 45.64 mW; views check lists 16 arcs
   * - ``r1_record``, revision 1 ECO, working build of commit bcc263e, ``g1125``
     - ECO on release 1.4's final database, whole sign-off, recording
     - +63.4
     - 0
     - +9.9
     - none
     - 0
     - 5,872; SIGNOFF PASS; 449 cells added, 0 moved; 44.09 mW full, 35.30 mW sparse (``revision_1``); views check 30 arcs
   * - ``r1_record``, revision 1 ECO, working build of commit bcc263e, ``g1250``
     - ECO on release 1.4's final database, whole sign-off, recording
     - +29.6
     - 0
     - +7.3
     - none
     - 0
     - 5,934; SIGNOFF PASS; 449 cells added, 0 moved; 45.65 mW full, 35.97 mW sparse (``revision_1``); views check 12 arcs
   * - first run of ``release_1_5``, commit 214aa9d, fresh clone, ``g1125``
     - ``make signoff``: release 1.4's layout, then revision 1, ``--release``
     - +63.4
     - 0
     - +9.9
     - none
     - 0
     - 5,872; SIGNOFF PASS for both; 44.09 mW full, 35.30 mW sparse; views check lists 30 and 30 arcs
   * - first run of ``release_1_5``, commit 214aa9d, fresh clone, ``g1250``
     - ``make signoff GRADE=g1250``: release 1.4's layout, then revision 1, ``--release``
     - +29.6
     - 0
     - +7.3
     - none
     - 0
     - 5,934; SIGNOFF PASS for both; 45.65 mW full, 35.97 mW sparse; views check lists 16 and 12 arcs
   * - ``release_1_5``, commit 1610b84, fresh clone beside the working checkout, ``g1125``
     - ``make signoff``: release 1.4's layout, then revision 1, ``--release``; the release run
     - +63.4
     - 0
     - +9.9
     - none
     - 0
     - 5,872; SIGNOFF PASS for both, ``lock`` passed; 44.09 mW full, 35.30 mW sparse; views check lists 30 and 30 arcs
   * - ``release_1_5``, commit 1610b84, fresh clone beside the working checkout, ``g1250``
     - ``make signoff GRADE=g1250``: release 1.4's layout, then revision 1, ``--release``; the release run
     - +29.6
     - 0
     - +7.3
     - none
     - 0
     - 5,934; SIGNOFF PASS for both, ``lock`` passed; 45.65 mW full, 35.97 mW sparse; views check lists 16 and 12 arcs
   * - ``r2_record``, working build, ``g1125``
     - revision 2 in metal alone on revision 1's layout; full sign-off with ``--record``
     - +59.4
     - 0
     - +9.9
     - none
     - 0
     - 5,872; SIGNOFF PASS, 30 passed; 11 spare cells used, 27 nets rerouted
   * - ``r2_record``, working build, ``g1250``
     - the same
     - +30.1
     - 0
     - +7.3
     - none
     - 0
     - 5,934; SIGNOFF PASS, 30 passed
   * - ``release_1_6``, commit 9691c3e, fresh clone beside the working checkout, ``g1125``
     - ``make signoff``: release 1.4's layout, revision 1, revision 2, ``--release``; the release run
     - +59.4
     - 0
     - +9.9
     - none
     - 0
     - 5,872; SIGNOFF PASS for all three, ``lock`` passed; 44.09 mW full, 35.30 mW sparse; views check passes on all three
   * - ``release_1_6``, commit 9691c3e, fresh clone beside the working checkout, ``g1250``
     - ``make signoff GRADE=g1250``: the same
     - +30.1
     - 0
     - +7.3
     - none
     - 0
     - 5,934; SIGNOFF PASS for all three, ``lock`` passed; 45.65 mW full, 35.97 mW sparse; views check passes on all three
   * - ``compact_floorplan``, floorplan 1 of the compact derivative, working build
     - placement, with the placement stage's global route
     - +2.3 (ideal clocks)
     - 0
     - not recorded
     - none (22.6% of tracks; 3.6% of the die above 100%)
     - 
     - not recorded; die 147.042 x 91.80 um, 13,498.5 um2; lane band 57.5%, block 56.8% before the clock tree
   * - ``compact_floorplan``, floorplan 1
     - clock tree and the routing stage's global route
     - +28.7 (after the clock tree)
     - 0
     - not recorded
     - none (24.0% of tracks, 333,467 um)
     - 
     - not recorded
   * - ``compact_floorplan``, floorplan 1
     - routing, after route repair
     - +39.7
     - 0
     - +5.2
     - none
     - 0 router, 0 antenna
     - not recorded
   * - ``compact_floorplan``, floorplan 1
     - ECO stage
     - +46.1
     - 0
     - +8.3
     - not recorded
     - not recorded
     - not recorded
   * - ``compact_floorplan``, trial without spares
     - routing of the same placed design without the spare stage
     - +44.7
     - 0
     - +7.4
     - not recorded
     - 0 router
     - not recorded
   * - ``compact_floorplan``, run ``record``, working build
     - floorplan 1 with spares; full sign-off with ``--record``
     - +53.7
     - 0
     - +8.1
     - none
     - 0
     - 5,891; SIGNOFF PASS, 29 passed; die 13,498.5 um2; lane band 69.9%, block 63.7% routed
   * - ``release_1_7``, commit b343289, fresh clone beside the working checkout, ``g1125``
     - ``make signoff``: release 1.4's layout, revisions 1 and 2, then the compact derivative, ``--release``; the release run
     - +59.4 (revision 2); +62.3 (release 1.4)
     - 0
     - +9.9
     - none
     - 0
     - not recorded (final DEFs equal to release 1.6's); SIGNOFF PASS for all four, ``lock`` passed; exit 0 in 7,004 s
   * - ``release_1_7``, the same run, compact derivative
     - sign-off with ``--release``, ``record`` passed against the run ``record``
     - +53.7
     - 0
     - +8.1
     - none
     - 0
     - 5,891 (final DEF equal to the run ``record``'s); SIGNOFF PASS, 30 passed; 44.16 mW full, 35.36 mW sparse; die 13,498.5 um2
   * - ``release_1_7``, commit b343289, fresh clone beside the working checkout, ``g1250``
     - ``make signoff GRADE=g1250``: release 1.4's layout, revisions 1 and 2, ``--release``; the release run
     - +30.1 (revision 2)
     - 0
     - +7.3
     - none
     - 0
     - not recorded (final DEFs equal to release 1.6's); SIGNOFF PASS for all three, ``lock`` passed; exit 0 in 5,507 s
   * - ``drc_windows``, working build of the compact derivative, seeds 7 to 37
     - deck check alone (``--only drc --seed N``) on release 1.7's layout
     - 
     - 
     - 
     - 
     - 0 in each of the 31 runs
     - 137 of 150 windows drawn over ``record`` and seeds 1 to 37
   * - ``release_1_8``, commit 4d6826d, fresh clone beside the working checkout, ``g1125``
     - ``make signoff``: release 1.4's layout, revisions 1 and 2, then the compact derivative, ``--release``; the release run
     - +59.4 (revision 2); +62.3 (release 1.4); +53.7 (derivative)
     - 0
     - +9.9 (derivative +8.1)
     - none
     - 0
     - final DEFs equal to release 1.7's; SIGNOFF PASS for all four, ``lock`` passed; exit 0 in 8,710 s
   * - ``release_1_8``, commit 4d6826d, fresh clone beside the working checkout, ``g1250``
     - ``make signoff GRADE=g1250``: release 1.4's layout, revisions 1 and 2, ``--release``; the release run
     - +30.1 (revision 2)
     - 0
     - +7.3
     - none
     - 0
     - final DEFs equal to release 1.7's; SIGNOFF PASS for all three, ``lock`` passed; exit 0 in 7,000 s
   * - ``revision_3``, first layouts, spare pitch 16 um, working build
     - full flow to the views; stopped for the spare count and the revision cells
     - +69.1 (``g1125``), +20.9 (``g1250``), +52.8 (derivative), flow estimate
     - 0
     - +9.8, +9.0, +9.2
     - not recorded
     - 0 router
     - not recorded; 65 and 64 spare clusters
   * - ``revision_3``, ``g1125``, working build
     - full flow, one router marker routed again; full sign-off with ``--record`` (run ``record``)
     - +65.5
     - 0
     - +8.2
     - not recorded
     - 0
     - 5,928; SIGNOFF PASS, 29 passed; 44.63 mW full
   * - ``revision_3``, ``g1250``, working build
     - full flow; full sign-off with ``--record`` (run ``record``)
     - +26.3
     - 0
     - +8.3
     - not recorded
     - 0
     - 5,949; SIGNOFF PASS, 29 passed; 45.86 mW full, 36.08 mW sparse
   * - ``revision_3``, compact derivative, working build
     - full flow; full sign-off with ``--record`` (run ``record``)
     - +51.8
     - 0
     - +9.2
     - not recorded
     - 0
     - 5,877; SIGNOFF PASS, 29 passed; 44.20 mW full, 35.34 mW sparse; die 13,498.5 um2
   * - ``release_1_9``, commit 7c20686, fresh clone beside the working checkout, ``g1125``
     - ``make signoff``: revision 3's layout, then the compact derivative, ``--release``; the release run
     - +65.5; +51.8 (derivative)
     - 0
     - +8.2 (derivative +9.2)
     - not recorded
     - 0
     - 5,928 (derivative 5,877); final DEFs equal to the runs ``record``; SIGNOFF PASS for both, 30 passed; exit 0 in 5,454 s
   * - ``release_1_9``, commit 7c20686, fresh clone beside the working checkout, ``g1250``
     - ``make signoff GRADE=g1250``: revision 3's layout, ``--release``; the release run
     - +26.3
     - 0
     - +8.3
     - not recorded
     - 0
     - 5,949; final DEF equal to the run ``record``; SIGNOFF PASS, 30 passed; exit 0 in 3,640 s
   * - ``release_1_9``, deck-check seed runs on the working build
     - deck check alone (``--only drc --seed N``): seeds 1 to 12 of each grade, 1 to 8 of the derivative
     - 
     - 
     - 
     - 
     - 0 in each of the 32 runs
     - 134 and 137 of 176 windows drawn (``g1125``, ``g1250``), 113 of 150 (derivative), with the run ``record``
   * - ``release_1_10``, commit 3fedb37, fresh clone beside the working checkout, ``g1125``
     - ``make signoff``: revision 3's layout, then the compact derivative, ``--release``
     - +65.5; +51.8 (derivative)
     - 0
     - +8.2 (derivative +9.2)
     - not recorded
     - 0
     - 5,928 (derivative 5,877); final DEFs equal to the runs ``record``; SIGNOFF PASS for both, 30 passed; exit 2 in 5,083 s on the model variant that stopped on another invariant
   * - ``release_1_10``, commit 3fedb37, fresh clone beside the working checkout, ``g1250``
     - ``make signoff GRADE=g1250``: revision 3's layout, ``--release``
     - +26.3
     - 0
     - +8.3
     - not recorded
     - 0
     - 5,949; final DEF equal to the run ``record``; SIGNOFF PASS, 30 passed; exit 0 in 3,198 s
   * - ``release_1_10``, commit 844c6ac, fresh clone beside the working checkout, ``g1125``
     - ``make signoff``: revision 3's layout, then the compact derivative, ``--release``; the release run
     - +65.5; +51.8 (derivative)
     - 0
     - +8.2 (derivative +9.2)
     - not recorded
     - 0
     - 5,928 (derivative 5,877); final DEFs equal to the runs ``record``; SIGNOFF PASS for both, 30 passed; exit 0 in 5,601 s
   * - ``release_1_10``, commit 844c6ac, fresh clone beside the working checkout, ``g1250``
     - ``make signoff GRADE=g1250``: revision 3's layout, ``--release``; the release run
     - +26.3
     - 0
     - +8.3
     - not recorded
     - 0
     - 5,949; final DEF equal to the run ``record``; SIGNOFF PASS, 30 passed; exit 0 in 3,321 s
