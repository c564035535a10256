Runs
====

One row for each run that decided something. Timing is at SS in ``func`` for
setup and at FF for hold, in ps. Overflow is the global router's, counted
after its repairs. Area is the cells' area without fill, decap and taps.
Each run has its record beside this page.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Area (um2)
     - Cells
     - Record
   * - P0
     - c0df1d2
     - placement
     - +54.3
     - 0
     - -19.3
     - 185 (estimate)
     -
     - 8,726 (synthesis)
     - 57,925
     - Trial placement at 889 ps
   * - R1
     - 2376ad7
     - clock tree
     - +20.1
     - 0
     - +6.1
     -
     -
     -
     -
     - Clock tree, hold and the first routed layouts
   * - R5
     - 2376ad7
     - GDS
     - +44.8 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 52
     - 0
     - 11,600
     - 58,800
     - Clock tree, hold and the first routed layouts
   * - R8
     - a07206e
     - GDS, whole sign-off
     - +53.3 (sign-off)
     - 0
     - +2.1 (sign-off)
     - 0
     - 0
     - 11,601
     - 58,818
     - First whole sign-off
   * - R9
     - 045a61c
     - GDS, sign-off up to ir (stopped)
     - +53 (sign-off)
     - 0
     - pass (sign-off)
     - 0
     - 0
     -
     -
     - First whole sign-off
   * - R10
     - 9b370dc
     - GDS, whole sign-off
     - +50.5 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,573
     - 58,957
     - First whole sign-off
   * - R11
     - 9b370dc
     - whole sign-off with --record
     - +50.5 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,573
     - 58,957
     - First whole sign-off
   * - R12
     - 15d9780
     - whole sign-off (layout of R10)
     - +50.5 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,573
     - 58,957
     - Signed off
   * - R13
     - 15d9780
     - clean clone to GDS, whole sign-off
     - +50.5 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,573
     - 58,957
     - Signed off
   * - R14
     - 9688848
     - whole sign-off, own checks
     - +29.9 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - 11,784
     - 61,047
     - Failed mutants and rtl (RTL not read), clock-tree (364 ps), views; ``closure.rst``
   * - R15
     - 1a13a52
     - whole sign-off, own checks
     - +54.9 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,659
     - 59,283
     - Signed off; views check passed after its bounds were split; ``closure.rst``
   * - R16
     - 72273fe
     - clean clone to GDS, whole sign-off with ``--release``, own checks
     - +54.9 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,659
     - 59,283
     - Passed; release first cut here, CI failed on ``-j`` (``release_1_0.rst``)
   * - R17
     - 1ba5869
     - clean clone to GDS, whole sign-off with ``--release``, own checks
     - +54.9 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,659
     - 59,283
     - Release 1.0; ``release_1_0.rst``
   * - R18
     - 3bd6945
     - ECO of DR28 routed, own timing only (trials)
     - -55.0 (own timing)
     -
     - +5.2 (own timing)
     -
     - 0
     -
     - 59,318
     - ``response_data[0]`` missed through copied gates; ``eco_1_1.rst``
   * - R19
     - 9522d4f
     - ECO of DR28 and DR24, whole sign-off started
     - +8.1 (own timing)
     -
     - +8.7 (own timing)
     -
     - 0
     -
     -
     - ``equiv`` failed on 12 registers; DR24 later missed by 148 ps; ``eco_1_1.rst``
   * - R20
     - 29abeda
     - ECO of DR28, whole sign-off with ``--record`` in the main build
     - +54.9 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,664
     - 59,315
     - SIGNOFF PASS; ``eco_1_1.rst``
   * - R21
     - 29abeda
     - clean clone, 1.0 rebuilt, ECO, whole sign-off with ``--release``, own checks
     - +54.9 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 11,664
     - 59,315
     - SIGNOFF PASS, own clock-slew check failed (76.4 ps on the new clock gate); ``eco_1_1.rst``
   * - R22
     - bddfdbf
     - ECO with an x3 clock gate, whole sign-off with ``--record`` in the main build
     - +54.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,664
     - 59,315
     - SIGNOFF PASS; ``eco_1_1.rst``
   * - R23
     - 45ff189
     - clean clone, 1.0 rebuilt, ECO, whole sign-off with ``--release``, own checks
     - +54.9 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,664
     - 59,315
     - Release 1.1; ``eco_1_1.rst``
   * - R24
     - 0372e5d
     - sources of 1.1, pins from the list; sign-off's slack and clocks
     - +59.4 (sign-off)
     - 0
     - +8.6 (sign-off)
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - R25
     - 665f5ac
     - DR24's fix; sign-off's slack and frozen
     - +57.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - R26
     - 815a8b4
     - spares as tree sinks; whole sign-off with ``--record``, own checks
     - +49.4 (sign-off)
     - 0
     - +8.8 (sign-off)
     -
     - 0
     - 11,848
     - 60,344
     - SIGNOFF PASS, views check failed (one offset for both clocks); ``release_1_2.rst``
   * - R27
     - 815a8b4
     - the same without spares; clock checks, sign-off's slack
     - +57.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     -
     -
     - 11,760
     - 60,469
     - ``release_1_2.rst``
   * - R28
     - a196a98
     - spare flops hung after the tree; whole sign-off with ``--record``, proof, own checks
     - +47.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 2 tracks
     - 0
     - 11,793
     - 60,557
     - SIGNOFF PASS; ``release_1_2.rst``
   * - R29
     - a196a98
     - bench of 1.2 on 1.1's RTL
     -
     -
     -
     -
     -
     -
     -
     - ``picture_wait`` fails (40 and 264 cycles); ``release_1_2.rst``
   * - R30
     - 7bfb104
     - clean clone, whole sign-off with ``--release``, proof, own checks
     - +47.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 2 tracks
     - 0
     - 11,793
     - 60,557
     - Release 1.2; ``release_1_2.rst``
   * - R31
     - 5689ce6
     - bench of 1.3 on 1.2's and 1.1's RTL
     -
     -
     -
     -
     -
     -
     -
     - Test first: ``pos_err`` and ``picture_wait`` fail; ``release_1_3.rst``
   * - R32
     - afaf85f
     - ECO route
     -
     -
     -
     -
     - 0
     -
     -
     - M6, M7, V5 and V6 changed: compare failed; ``release_1_3.rst``
   * - R33
     - 155d7b7
     - ECO layout, whole sign-off with ``--record``, proof, own checks
     - +46.8 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0
     - 11,793
     - 60,557
     - Release 1.3's layout; ``release_1_3.rst``
   * - R34
     - 5689ce6
     - sign-off's DRC, seeds 12, 23, 30, 1, 35
     -
     -
     -
     -
     -
     -
     -
     - Every window with ECO wiring drawn; ``release_1_3.rst``
   * - R35
     - cbbe1e2
     - clean clone, whole sign-off with ``--release``, proof, own checks
     - +46.8 (sign-off)
     - 0
     - +8.5 (sign-off)
     -
     - 0
     - 11,793
     - 60,557
     - Release 1.3; ``release_1_3.rst``
   * - R36
     - e2ce745
     - 1.3's start layout timed at 800 ps, nothing else changed
     - -41.4
     - -1,353.1
     - no failing endpoint
     -
     -
     - 11,793
     - 60,557
     - Where 800 ps fails; ``release_1_4.rst``
   * - R37
     - before 084bcd1
     - synthesis at 800 ps, SLVT step after the first repair (no first-cells list), route, ECO round; sign-off's slack, electrical and clock groups
     - +19.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     -
     -
     -
     - 60,161
     - 800 ps met with 0.4% SLVT; ``release_1_4.rst``
   * - R38
     - 357ba2c
     - the grade, cycle 2's cells first to SLVT; whole sign-off with ``--record``, proof, own checks
     - +19.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 11,764
     - 60,164
     - SIGNOFF PASS at 800 ps; views check fixed and run again; ``release_1_4.rst``
   * - R39
     - 9d611d7
     - clean clone, whole sign-off with ``--release``, proof, own checks
     - +19.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 11,764
     - 60,164
     - Release 1.4; ``release_1_4.rst``
   * - R40
     - 9d611d7
     - whole sign-off with ``--record`` beside the locked files, proof, own checks
     - +19.2 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 11,764
     - 60,164
     - ``lock`` on the release commit; ``release_1_4.rst``
   * - R41
     - 9d611d7
     - release 1.4's layout (R39's clone); sign-off's power group alone
     -
     -
     -
     -
     -
     - 11,764
     - 60,164
     - 116.2 mW, 27.8 of it standard cells; where it goes, ``power_1_4.rst``
   * - P1
     - 3454d89 with synthesis weighted for power
     - work tree, whole flow; sign-off's power group alone
     - +21.4 (flow)
     - 0
     - +8.2 (flow)
     -
     -
     -
     -
     - 22.8 mW of standard cells; ``release_1_5.rst``
   * - R42
     - 1559a90
     - whole sign-off with ``--record``, proof, own checks
     - +23.7 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0
     - 11,130
     - 57,018
     - SIGNOFF PASS, 22.7 mW; own outline check failed, one SRAM tap late; ``release_1_5.rst``
   * - P2
     - 0d2cbd9 with a 60 um SRAM tap reach
     - work tree, flow from the tree; clock checks
     - +32.3 (flow)
     - 0
     - +7.4 (flow)
     -
     -
     -
     -
     - skew 83 ps at SS, over 80; ``release_1_5.rst``
   * - P3
     - 0d2cbd9 with shared SRAM taps
     - work tree, flow from the tree; clock checks
     - +35.1 (flow)
     - 0
     - +8.8 (flow)
     -
     -
     -
     -
     - 340 ps insertion, 55 ps skew at SS; ``release_1_5.rst``
   * - R43
     - 46267d3
     - whole sign-off with ``--record``, proof, own checks
     - +32.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 11,106
     - 56,913
     - SIGNOFF PASS, 22.65 mW of standard cells; ``release_1_5.rst``
   * - R44
     - 1891a9e
     - clean clone, whole sign-off with ``--release``, proof, own checks
     - +32.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 11,106
     - 56,913
     - Release 1.5; ``release_1_5.rst``
   * - R45
     - 1891a9e
     - whole sign-off with ``--record`` beside the locked files, proof, own checks
     - +32.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 11,106
     - 56,913
     - ``lock`` on the release commit; ``release_1_5.rst``
   * - CA
     - 74a63fe, first pin list
     - ``mvr_c`` arrangement A, placement and global route
     - +1.1 (global routes)
     - 0
     - -19.6 (before repair)
     - 0
     -
     -
     -
     - ``mvr_c_floorplan.rst``
   * - CB
     - 74a63fe, first pin list, row at the top
     - ``mvr_c`` arrangement B, placement and global route
     - -1.6 (global routes)
     - -1.6
     - -19.4 (before repair)
     - 17
     -
     -
     -
     - ``mvr_c_floorplan.rst``
   * - CC
     - 74a63fe, first pin list, row centred
     - ``mvr_c`` arrangement C, placement and global route
     - +14.8 (global routes)
     - 0
     - -19.9 (before repair)
     - 4
     -
     -
     -
     - ``mvr_c_floorplan.rst``
   * - C1
     - 74a63fe, first pin list
     - ``mvr_c`` arrangement A to GDS, sign-off's timing groups
     - +32.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0
     - 11,003
     - 55,852
     - ``mvr_c_floorplan.rst``
   * - C2
     - 2b93b5e
     - ``mvr_c`` whole sign-off with ``--record``, stopped in ``ir``
     - +32.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 11,046
     - 56,185
     - ``release_mvr_c_1_0.rst``
   * - C3
     - d39b2e7
     - ``mvr_c`` whole sign-off with ``--record``, proof, own checks
     - +32.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 11,046
     - 56,185
     - ``release_mvr_c_1_0.rst``
   * - C4
     - 5bd04d0
     - ``mvr_c`` release run in a clean clone, proof, own checks
     - +32.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 11,046
     - 56,185
     - ``release_mvr_c_1_0.rst``
   * - R46
     - 5bd04d0
     - ``mvr`` whole sign-off beside the locked files, proof, own checks
     - +32.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 11,106
     - 56,913
     - ``release_mvr_c_1_0.rst``; DEF byte for byte R43's
   * - C5
     - 5bd04d0
     - ``mvr_c`` whole sign-off with ``--record`` beside the locked files, proof, own checks
     - +32.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 11,046
     - 56,185
     - ``lock`` on the release commit; ``release_mvr_c_1_0.rst``
   * - HA
     - 2871aed (trial)
     - ``mvr_c64`` arrangement A (stacked halves, row at three fifths), global route after placement
     - +0.6 (routes)
     - 0
     -
     - 1
     -
     -
     -
     - ``mvr_c64_floorplan.rst``
   * - HB
     - 2871aed (trial)
     - arrangement B (two rows of halves), global route after placement
     - +10.5 (routes)
     - 0
     -
     - 3
     -
     -
     -
     - ``mvr_c64_floorplan.rst``
   * - HC
     - d391ac7
     - arrangement C (stacked, row centred, halves 1.08 um apart), global route after placement
     - -8.9 (routes)
     - -16.3
     -
     - 0
     -
     -
     -
     - ``mvr_c64_floorplan.rst``
   * - H1
     - 2871aed (C without the gap)
     - first routed layout of C; sign-off ``power`` and ``ir``
     - +29.8 (ECO, own extraction)
     - 0
     - +8.6 (ECO)
     -
     - 8
     -
     -
     - ``mvr_c64_floorplan.rst``
   * - H2
     - d391ac7
     - routed layout of C; sign-off ``slack``, ``electrical``, ``clocks``
     - +20.9 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 1
     - 0
     -
     -
     - ``release_mvr_c64_1_0.rst``
   * - H3
     - d391ac7
     - ECO round on sign-off's parasitics of the unrepaired layout
     - +19.6 (sign-off)
     - 0
     - +1.6 (sign-off)
     -
     -
     -
     -
     - ``release_mvr_c64_1_0.rst``
   * - H4
     - d391ac7 (trial)
     - hold margin 7 ps at the tree stage and in the ECO round
     - +6.6 (sign-off)
     - 0
     - +3.9 (sign-off)
     -
     -
     -
     -
     - ``release_mvr_c64_1_0.rst``
   * - H5
     - d391ac7 (trial)
     - cut resistances in the ECO round's extraction
     - as H2 (same DEF)
     - 0
     - as H2
     -
     -
     -
     -
     - ``release_mvr_c64_1_0.rst``
   * - H7
     - 7429902
     - ECO round's hold margin 7 ps; project's clock checks
     - +19.4 (sign-off)
     - 0
     - +5.1 (sign-off)
     -
     - 0
     -
     -
     - ``release_mvr_c64_1_0.rst``; tree 401 ps
   * - H8
     - 7429902 (trial)
     - three SRAM buffers to a tap
     - +7.6 (ECO)
     - 0
     - +6.2 (ECO)
     -
     - 0
     -
     -
     - ``release_mvr_c64_1_0.rst``
   * - H9
     - 7429902 (trial)
     - SRAM buffers reach 60 um
     -
     -
     -
     -
     -
     -
     -
     - ``release_mvr_c64_1_0.rst``; tree 358 ps
   * - H10
     - 7429902 (trial)
     - far SRAM buffers at their taps
     - +22.8 (sign-off)
     - 0
     - +6.1 (sign-off)
     -
     - 0
     -
     -
     - ``release_mvr_c64_1_0.rst``; tree 354 ps
   * - H11
     - 7429902 (trial)
     - every SRAM buffer at its tap
     - +36.4 (sign-off)
     - 0
     - +6.8 (sign-off)
     -
     - 0
     -
     -
     - ``release_mvr_c64_1_0.rst``; tree 354 ps
   * - H6
     - 7429902 (trial)
     - H11 with the row at three fifths (A)
     - +28.8 (ECO)
     - 0
     - +7.3 (ECO)
     -
     -
     -
     -
     - ``release_mvr_c64_1_0.rst``; SRAM at 368 ps
   * - H12
     - 3150b83
     - root buffer at the clk pin; project's clock checks
     - +12.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 1
     - 0
     -
     -
     - ``release_mvr_c64_1_0.rst``; tree 336 ps
   * - H13
     - 3150b83
     - ``mvr_c64`` whole sign-off with ``--record`` in the main build; proof and own checks by hand
     - +12.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 1
     - 0
     - 11,348
     - 59,883
     - ``release_mvr_c64_1_0.rst``; ``frozen`` stopped on its reference
   * - H14
     - 810fdbf
     - ``mvr_c64`` release run in a clean clone, proof, own checks
     - +12.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 1
     - 0
     - 11,348
     - 59,883
     - ``release_mvr_c64_1_0.rst``; DEF H13's, LEF ``mvr_c`` 1.0's
   * - H15
     - 810fdbf
     - ``mvr_c64`` whole sign-off with ``--record`` beside the locked files, proof, own checks
     - +12.7 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 1
     - 0
     - 11,348
     - 59,883
     - ``lock`` on the release commit; ``release_mvr_c64_1_0.rst``
   * - R47
     - 810fdbf
     - ``mvr`` whole sign-off beside the locked files, proof, own checks
     - +32.7 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 11,106
     - 56,913
     - ``release_mvr_c64_1_0.rst``; DEF byte for byte R43's
   * - C6
     - 810fdbf
     - ``mvr_c`` whole sign-off beside the locked files, proof, own checks
     - +32.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 0
     - 0
     - 11,046
     - 56,185
     - ``release_mvr_c64_1_0.rst``; DEF byte for byte C3's
   * - H16
     - 20d12d6 (RTL), main build
     - ``mvr_c64`` ``--record`` of the figures' checks on the repaired RTL
     - +31.4 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 11,488
     - 60,692
     - ``repair_1_6.rst``; 333 ps insertion with OCV
   * - H17
     - 57c2384
     - ``mvr_c64`` 1.1 release run in a clean clone, proof, own checks
     - +31.4 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 11,488
     - 60,692
     - ``repair_1_6.rst``; SIGNOFF PASS, 30 passed; DEF 06f2f19d...
   * - R48
     - d0c3eb5 (flow), work tree
     - ``mvr`` ``--record`` of the figures' checks with the new clock tree
     - +25.1 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 11,098
     - 56,625
     - ``repair_1_6.rst``; 341 ps insertion with OCV
   * - R49
     - f094d1e
     - ``mvr`` 1.6 release run in a clean clone, proof, own checks
     - +25.1 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0
     - 11,098
     - 56,625
     - ``repair_1_6.rst``; SIGNOFF PASS, 30 passed; DEF da9f267d...
   * - C7
     - d0c3eb5 (flow), work tree
     - ``mvr_c`` ``--record`` of the figures' checks with the new clock tree
     - +37.6 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 11,348
     - 59,255
     - ``repair_1_6.rst``; 354 ps insertion with OCV, 4 ps over
   * - C8
     - 24cc703
     - ``mvr_c`` 1.1 release run in a clean clone, proof, own checks
     - +37.6 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0
     - 11,348
     - 59,255
     - ``repair_1_6.rst``; SIGNOFF PASS, 30 passed; own clock-tree 354 ps

RTL freeze
----------

The RTL was frozen at commit 12b82cd (``vec_tlast`` reset), and has since
changed only for review findings and for the port faults that release 1.6
mends (``repair_1_6.rst``). The frozen outline is a die of 281.34 x 140.67 um (39,576 um2) with a
core of 277.02 x 138.51 um, twice as wide as tall, at 53.9% starting
utilization (8,726 um2 of cells and 11,938 um2 of macros). From here an RTL
change needs a reason from a report, a review finding or a failing test.
