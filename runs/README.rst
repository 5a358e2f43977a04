Runs
====

One row per run that reached a stage worth recording. Timing is setup at the
slow corner (SS, 1.11 late derate, 35 ps uncertainty) and hold at the fast
corner, from the flow's own reports unless the row says sign-off. Before the
clock tree, clocks are ideal. Area is standard-cell area without macros, taps
or fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - clock spread / transition at SS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - t1
     - before 5b1587a
     - global placement, repair
     - -947
     - -1,125,039
     - -11.6
     - not recorded
     - not run
     - not run
     - 12,496
     - ``t1-trial-placement.rst``
   * - t2
     - between 5b1587a and 85313e6
     - detailed placement
     - -7.7
     - -23.7
     - -16.6
     - not recorded
     - not run
     - not run
     - 12,166
     - ``t2-pipelined-placement.rst``
   * - t3
     - 8c48829
     - detailed placement
     - 0.1
     - 0
     - -16.6
     - not recorded
     - not run
     - not run
     - 12,048
     - ``t3-committed-placement.rst``
   * - t4
     - work tree of 9ca2732
     - clock tree, five variants
     - -216.2 (e)
     - -17,172 (e)
     - -54.3 (e)
     - not recorded
     - not run
     - not run
     - 11,975
     - ``t4-clock-tree-trials.rst``
   * - t5
     - 8c812bb, back end of 975be73
     - clock tree, setup repair; hold repair failed legalization
     - -81.6
     - -1,246
     - -86.0 before hold repair
     - not recorded
     - not run
     - not run
     - 12,867 at placement
     - ``t5-tree-and-repair.rst``
   * - t6
     - 8c812bb, back end of e082c55
     - chains restitched, setup and hold repair on the tree
     - -171.0
     - -1,162
     - +8.2
     - not recorded
     - not run
     - not run
     - 14,856 with hold cells
     - ``t6-restitch-and-hold.rst``
   * - t7
     - 8c812bb, back end of e082c55
     - global route, stopped with overflow
     - not reached
     - not reached
     - not reached
     - not recorded
     - not removed in 64 iterations
     - not run
     - as t6
     - ``t7-global-route-stopped.rst``
   * - t8
     - a52af9e, trees of 1a7c652 and two variants
     - clock tree (three variants), repair of t8a
     - -121.3 to -154.7 before repair
     - -21,795 (t8b) before repair
     - -67.1 at SS (t8b) before repair
     - not recorded
     - not run
     - not run
     - 12,820 placed
     - ``t8-tree-variants.rst``
   * - t9
     - a52af9e, t8b tree, scripts of 9b4fbbb
     - global route; detailed route not finished
     - -17.6
     - -34.9
     - +0.6 at FF, +13.0 at SS
     - not recorded
     - none (trunk rule off 26 nets)
     - not finished
     - 14,825.5 (``vt_hold``)
     - ``t9-route.rst``
   * - t10
     - t9's global route, scripts of 9b4fbbb
     - detailed route, stopped in pass 8
     - as t9
     - as t9
     - as t9
     - not recorded
     - none
     - 672 after pass 7 (512 on M6)
     - as t9
     - ``t10-route-stall.rst``
   * - t11
     - 32f02d6 (RTL freeze)
     - placement, trial global route
     - +2.0
     - 0.0
     - -16.7, ideal clocks
     - not recorded
     - 146 on M6 (trial, 0.2 reserve)
     - not run
     - 13,278.9
     - ``t11-t14-macro-columns.rst``
   * - t13
     - 32f02d6, gapped columns of 19ceef4
     - placement, trial global route
     - +0.7
     - 0.0
     - -16.5, ideal clocks
     - not recorded
     - 445, 405 on M6 (trial, 0.2 reserve)
     - not run
     - 13,344.9
     - ``t11-t14-macro-columns.rst``
   * - t14
     - 32f02d6, gaps open to cells
     - global placement, trial global route, stopped in repair
     - not reached
     - not reached
     - not reached
     - not recorded
     - 266, 264 on M6 (trial on ``3_2_scan``)
     - not run
     - not reached
     - ``t11-t14-macro-columns.rst``
   * - t15
     - 32f02d6, bank 1 at the east edge (not committed)
     - placement, trial global route
     - +0.8
     - 0.0
     - -14.2, ideal clocks
     - not recorded
     - 134 on M6 (trial on ``3_2_scan``, against 73 for t11)
     - not run
     - 13,164.8
     - ``t15-t16-m6-over-macros.rst``
   * - t16
     - t11's placement, macro grid of 0d91a22, scripts of 25ed1b9
     - detailed route (``5_2_route``), flow extraction
     - -50.5
     - -517.5
     - -12.2 at FF, +11.3 at SS
     - 177.8 / 175.7 (``5_2_route``)
     - none
     - 0 after 8 passes
     - 15,446.1 (``vt_hold`` on ``5_1_grt``)
     - ``t15-t16-m6-over-macros.rst``
   * - t17
     - t16's placement, gate twins and retap of every gate (work tree of fea6fe4)
     - clock tree and repair (``4_cts``), not routed
     - -22.2
     - -122.4
     - +9.0 at FF, +18.6 at SS
     - not recorded
     - not run
     - not run
     - not measured
     - ``t17-t18-gate-twins.rst``
   * - t18
     - t16's placement, tree of 7c2b01f
     - clock tree and repair (``4_cts``), not routed
     - -21.3
     - -181.3
     - +9.0 at FF, +21.8 at SS
     - not recorded
     - not run
     - not run
     - not measured
     - ``t17-t18-gate-twins.rst``
   * - t19
     - clean checkout of 4d57723 with 77f0ef1 and f180cc1 (gate twins, seven-row stacks, slew margin)
     - clock tree and repair (``4_cts``); the route stage stopped twice after its first route
     - -0.8
     - -1.6
     - +8.6 at FF, +23.0 at SS
     - 106.5 / 89.5 (``4_cts``)
     - 0 (first global route)
     - not run
     - 13,276.7 (placement)
     - ``t19-clean-rebuild.rst``
   * - t19, route stage
     - ``4_cts`` of t19, route stage of 1f73820 (fourth try)
     - detailed route capped at 14 passes (``5_2_route``); figures on the flow's extraction
     - -60.4
     - -381.0
     - -6.6 at FF, +5.8 at SS
     - 138.5 / 117.9 (``5_2_route``)
     - 0 at the second draw of the last route (139 at the first)
     - 917 after the router's 14th pass, most in the south-west corner
     - 15,787.7 (111,663 cells)
     - ``t19-clean-rebuild.rst``
   * - t19, whole sign-off
     - final database of t19 (``5_2_route``, no ECO), signoff 1.6d
     - whole sign-off run, both modes: ``SIGNOFF OPEN``, six checks open
     - -60.4 (sign-off)
     - -381 (sign-off)
     - -3.7 at FF (sign-off)
     - not recorded
     - not run
     - 780 router markers, 75 traced shorts, 1 V1.S.2
     - 15,785.9 (sign-off)
     - ``t20-late-port-gates.rst``
   * - t20
     - t19's ``3_place`` with aa4ebec (feed for late port gates), reverted
     - last global route (``5_1_grt``), not routed
     - -84.5
     - -426.6
     - -13.7 at FF, -12.2 at SS
     - 123.7 / not recorded (``4_cts``)
     - 0
     - not run
     - not measured
     - ``t20-late-port-gates.rst``
   * - t21
     - clean checkout on a new machine; tree repair of 6b0028e (hold buffers padded), route stage of 8cc4bf7
     - tree repair (``4_cts``); the route stage stopped at its first route (GRT-0116)
     - -2.6
     - -5.0
     - +7.8 at FF, +23.0 at SS
     - 106.5 / 89.5 (``4_cts``)
     - 2 (first route, timing-driven)
     - not run
     - not measured
     - ``t21-hot-spots.rst``
   * - t21b
     - ``4_cts`` of t21, route stage of 249f39f with ``QRB_REPAIR_ESTIMATE=placement``
     - route stage's repairs (``5_1_repair``); the last global route did not converge and was stopped
     - +0.6 (setup repair's end, estimates)
     - 0.0 (same)
     - not measured
     - 112.5 / 102.3 (first route)
     - 18 first route, 197 second (accepted); last route unconverged after 60 minutes
     - not run
     - not measured
     - ``t21-hot-spots.rst``
   * - t22
     - ``5_1_repair`` of t21b, last route of 5a1f3ae and scratch variants
     - last global route only, four draws
     - not measured
     - not measured
     - not measured
     - not measured
     - unconverged (stage's form); 1,012 and 100 with the trunk rule off every clock net
     - not run
     - not measured
     - ``t22-west-corners.rst``
   * - t23
     - t21's synthesis, pins of c82bef6, route stage of a5841f4
     - detailed route capped at three passes, stopped before its database was saved
     - -33.5 (global-route estimates)
     - -683.8
     - -4.3 at FF, +14.0 at SS
     - 84.3 / 96.9 (``5_1_grt``)
     - 128 at the stage's reserve, 0 at the smaller one
     - 21,807 router markers after pass 2
     - not measured
     - ``t23-pins-clear-of-corners.rst``
   * - t24
     - t23's ``5_1_grt`` (flow of 506cdae), detailed route capped at ten passes, finished without the ECO stage
     - final database, views, own checks and the whole sign-off run
     - -57.0 (extracted, flow)
     - -2,668.1
     - -5.8 at FF, +11.6 at SS
     - 80.4 / 97.2 (``5_2_route``)
     - 0 at the smaller reserve (t23)
     - 1,675 router markers after pass 9
     - 15,614.6 at ``5_1_grt``
     - ``t24-route-of-t23.rst``
   * - t25
     - t23's ``4_1_tree`` restitched in tree order (2b08759), four threads to ``5_1_grt``, route at ten
     - last global route (``5_1_grt``); detailed route killed for memory in pass 2 (7,414 after pass 1)
     - -8.5 (global-route estimates)
     - -51.1
     - +7.2 at FF, +27.6 at SS
     - 86.5 / 81.5 (``5_1_grt``)
     - 0 at the stage's reserve
     - 7,414 router markers after pass 1 (t24: 22,632); no database
     - 15,018.9 at ``5_1_grt``
     - ``t25-chains-in-tree-order.rst``
   * - t26
     - 523c5e7 (RTL of 576a9b0), from synthesis, eleven threads, detailed route at twelve
     - final database without the ECO stage (``6_final``), views, own checks, whole sign-off run
     - -29.3 (flow report at ``6_final``)
     - -436.6
     - -6.5 at FF, -2.1 at SS
     - 90.6 / 93.6 (``6_final``)
     - 0 at the stage's reserve
     - 0 router violations after pass 8
     - 15,072.5 at ``6_final``
     - ``t26-write-buffer-and-outline.rst``
   * - t27
     - 5411985 (RTL of f310bd1), from synthesis, eight threads
     - final database without the ECO stage (``6_final``), views, own checks, whole sign-off run; the ECO stage's route stopped after pass 3
     - -139.4 (flow report at ``6_final``)
     - -6,503.0
     - -16.0 at FF, -16.1 at SS
     - 85.2 / 127.5 (``6_final``)
     - 0 at the stage's reserve
     - 0 router violations after pass 29
     - 15,592 at ``5_1_grt`` (design area less macros)
     - ``t27-write-lift.rst``
   * - t28
     - de7bab5 (RTL of de44a61), from synthesis, eight threads; ECO stage of 439d521
     - final database after the ECO (``6_final``), views, own checks, whole sign-off run (setup -6.6 ps, hold +5.3 ps in sign-off); a second ECO round reached -1.1 ps in the flow's report
     - -6.6 (flow report at ``6_final``)
     - -6.6
     - +4.5 at FF, +24.5 at SS
     - 89.6 / 98.2 (``6_final``)
     - 0 at the stage's reserve
     - 0 router violations (detailed route and ECO); one V1.S.2 marker in sign-off
     - 15,349.1 at ``6_final`` (sign-off figure)
     - ``t28-bucket-select.rst``
   * - t29
     - 439d521 (RTL of de44a61, synthesis with ``--no-implicit-memories``, useful skew in the route stage), from synthesis, eight threads
     - last global route (``5_1_grt``); stopped there
     - -37.0 (global-route estimates)
     - -2,864.8
     - +7.1 at FF, +21.7 at SS
     - 122.2 / 115.2 (``5_1_grt``)
     - 0
     - not routed
     - not read
     - this table and the commit message of cd0e886
   * - t30
     - 4622abb (write space by span, lift along chains, queue room), from synthesis, ten threads
     - first pass of the detailed route; stopped there (utilization 53.2% at the floorplan failed ``check_floorplan``)
     - -44.4 (global-route estimates)
     - -1,272.1
     - -2.6 at FF, +5.2 at SS
     - 98.6 / 81.6 (``5_1_grt``)
     - 0
     - not routed
     - 13,803.6 synthesized
     - ``t30-write-space.rst``
   * - t31
     - 1b3240b (same function, 13,704.1 um2 synthesized), from synthesis (two threads) at ten threads
     - detailed route, started; lost with the build folder
     - -13.9 (global-route estimates)
     - -62.7
     - -6.6 at FF, +12.4 at SS
     - 86.6 / 102.0 (``5_1_grt``)
     - 0
     - not routed
     - 13,704.1 synthesized
     - ``t30-write-space.rst``
   * - t32
     - 1b3240b, from synthesis (two threads) at ten threads, as t31; finished without the ECO stage in ``build/flow32r``
     - final database without the ECO stage, whole sign-off run (setup -24.0 ps, hold -1.9 ps in sign-off)
     - -24.0 (flow report at ``5_2_route``, extracted)
     - -254.9
     - -11.9 at FF, +12.6 at SS (flow); -1.9 at FF in sign-off
     - 93.1 / 95.1 (``5_2_route``)
     - 0
     - 2 router violations (M4 shorts) from pass 30 to the end; clean DRC sample in sign-off
     - 13,704.1 synthesized
     - ``t32-route-stubborn-shorts.rst``
