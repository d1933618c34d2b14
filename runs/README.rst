Gemlik-CT runs
==============

Each row is one flow run that decided something. Slack is in ps at
``SS_EOL`` for setup and at the corner named for hold. The commit is the one
whose scripts and RTL the run used.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial placement
     - c3636e2
     - placement
     - +45.8
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 6,302 before placement
     - `trial_place.rst`
   * - trial clock tree
     - not committed at run time
     - clock tree, before repair
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - 
     - `trial_cts.rst`
   * - power grid trials
     - scratch copies of the trial placement
     - IR analysis only
     - 
     - 
     - 
     - 
     - 
     - 
     - `trial_pdn.rst`
   * - first routed layout
     - the commit that adds this record
     - GDS
     - 0
     - 0
     - -0.6 at FF
     - 0
     - 0 (router), 116 (checker)
     - 22,164
     - `first_route.rst`
   * - sparse grid, trial netlist
     - scratch copy, scripts of 73a25c5 before the corridors
     - GDS
     - 0
     - 0
     - 0
     - 0
     - 0 (router), 6,440 M7.W.3 (sign-off deck, sampled)
     - 22,294
     - ``full_pass.rst``
   * - first full pass
     - 095e9de
     - GDS, sign-off
     - +111.8 (sign-off)
     - 0
     - -1.46 at FF (sign-off)
     - 0
     - 0 (sign-off deck, sampled)
     - 22,351
     - ``full_pass.rst``
   * - reset coverage
     - f0f6b44
     - RTL simulation
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 
     - ``resets.rst``
   * - hand-off views, reports and trunk of the first full pass
     - the commit that adds this record, on the layout of 095e9de
     - views, read-back
     - +111.8 (``make reports``)
     - 0
     - -1.46 at FF (``make reports``)
     - 
     - 
     - 
     - ``views.rst``
   * - workload power and IR drop
     - layout of 095e9de, scripts of the commit that adds this record
     - power and IR analysis only
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power.rst``
   * - router checker markers and sign-off DRC draws
     - 095e9de (layout of the first full pass)
     - sign-off ``drc`` only
     - 
     - 
     - 
     - 
     - 515 checker markers, all made by its tiling, and 0 judged markers from the sign-off deck in three draws of 87 windows
     - 
     - ``drc.rst``
   * - clock tree with cloned gates (fourth insertion attempt)
     - cb820c6
     - global route
     - 0 (global route)
     - 0
     - 0 at ``SS_EOL`` and ``FF`` (global route)
     - 0
     - not routed
     - 7,780 of standard cells after the tree stage (first pass 8,023 there)
     - ``clock_tree.rst``
   * - ECO round, every wire routed again
     - 41b90ad, on copies of the first full pass's databases
     - ``7_eco`` GDS, sign-off slack and electrical only
     - +66.2 (sign-off)
     - 0
     - +0.59 at FF (sign-off)
     - not reported
     - 0 (router), 560 (checker), sign-off routing not run
     - not measured
     - ``eco.rst``
   * - candidate: reordered chains, 10 ps hold margin, scan enable root, old tree
     - 1de116c
     - 6_final, views
     - +111.5
     - 0
     - +4.36 at FF (flow extraction)
     - 0
     - 0 (router)
     - 
     - ``closure.rst``
   * - tree trials with the reordered chains (12 and 10 registers a clone)
     - 302c129, 0e19d31
     - global route
     - 0
     - 0
     - 0
     - 
     - not routed
     - 
     - ``closure.rst``
   * - release 1.0 (``make signoff FINAL_STAGE=6_final``)
     - 394a7b6
     - 6_final, views, sign-off, own checks
     - +21.2
     - 0
     - -3.1 at FF (7 scan-in paths)
     - 0
     - 0 (router), 0 judged (deck)
     - 7,952
     - ``release.rst``
   * - second-round candidate: input hold margin, fitted wire capacitance, 20% slew margin, trunk guides, slew swaps after extraction
     - d7e452a's routing and finishing scripts, on the release 1.0 build's ``4_cts.odb``
     - 6_final, sign-off ``timing`` group only
     - +31.0 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0 (router), 446 (checker)
     - 8,029.9
     - ``closure.rst``
   * - ECO round on the release 1.1 layout
     - d7e452a, run by hand on a copy
     - ``7_eco`` GDS, the flow's own extraction
     - not judged
     - not judged
     - not judged
     - 0
     - 0 (router)
     - 
     - ``eco.rst``
   * - release 1.1 (``make signoff``)
     - d7e452a (clone made at 2a3a40a, advanced before the finishing stage)
     - 6_final, views, sign-off, own checks
     - +31.0
     - 0
     - +5.3 at FF
     - 0
     - 0 (router), 0 judged (deck)
     - 8,029.9
     - ``release_1_1.rst``
   * - late and early timing models on the release 1.1 layout
     - ef8ee82, on a copy of the release 1.1 build
     - views and their read-back
     - +31.0 (flat read-back)
     - 0
     - +5.3 at FF (flat read-back)
     - not rerouted
     - not rerouted
     - 8,029.9
     - ``views.rst``
   * - third-round candidate: trunk nets below M6 routed again
     - 939e70e, from the release 1.1 build's ``4_cts.odb``
     - 6_final, own trunk check
     - +31.0 (OpenSTA on the extraction)
     - 0
     - +5.3 at FF (same)
     - 0
     - 0 (router), 446 (checker)
     - 8,029.9
     - ``closure.rst``
   * - ECO round taking only what is left, release 1.1 layout and bad input
     - 9205c9a and 8569f1b, on a copy of the release 1.1 build
     - ``7_eco``, sign-off on the release layout's round
     - +31.0 (sign-off)
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0 (router)
     - 8,029.9
     - ``eco.rst``
   * - release 1.2 (``make signoff``, ``FINAL_STAGE=7_eco``)
     - a08e817 (clone made at 7b22428, advanced before routing and before the ECO round)
     - 7_eco, views, sign-off, own checks
     - +31.0
     - 0
     - +5.3 at FF
     - 0
     - 0 (router), 0 judged (deck)
     - 8,029.9
     - ``release_1_2.rst``
   * - enable fanout and slew repair by net length, from release 1.2's placement
     - 4d7a468 (route stage cut before detailed routing)
     - global route, after its repairs
     - +114.2 (global route)
     - 0
     - +8.4 at FF (global route)
     - 0
     - not routed
     - 7,962.6
     - ``route_repair.rst``
   * - clock trunk pin access: trunk first with obstructions
     - 1f5dc26 (tree stage 867c96a), on the release 1.2 placement
     - routing, stopped in the full detailed pass
     - no violation at global route
     - not measured
     - no violation at global route
     - 0
     - not routed (219 violations with the trunk routed alone)
     - 
     - ``trunk_access.rst``
   * - placement repair trees rebuilt (trial x12)
     - 8bf3982, from release 1.2's ``2_pdn.odb``
     - global route and its repairs, no detailed routing
     - +6.4 (global route)
     - 0
     - +9.4 at FF (global route)
     - 0
     - not routed
     - 8,111 at global route (release 1.2: 8,180 at the same point)
     - ``place_rebuild.rst``
   * - release 1.3 candidate: placement, hold, tie, scan enable, enable and routing repair changes
     - dc3ddb9, working build from release 1.2's synthesis, scan and floorplan
     - sign-off (``make signoff THREADS=8``)
     - +143.0
     - 0
     - +4.4 at FF (sign-off, SIGNOFF FAIL on ``record`` alone)
     - 0
     - 0 (router)
     - 7,755.8
     - ``recovery.rst``
   * - second ECO round with the 6 ps hold margin, on the candidate's ``7_eco``
     - the commit that adds ``recovery.rst`` (``flow/eco.tcl``)
     - ECO round, sign-off ``slack`` and ``electrical`` only
     - +143.0
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 (router)
     - 
     - ``recovery.rst``
   * - release 1.3 run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone
     - 077831e
     - sign-off, SIGNOFF PASS (27 passed), views, own checks, power
     - +143.0
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 (router)
     - 7,756.2
     - ``release_1_3.rst``
   * - release 1.4 run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone, trunk wired first and held
     - 2acd875
     - sign-off, SIGNOFF FAIL (routing, drc, lvs, parasitics, electrical); trunk report PASS
     - +143.3
     - 0
     - +5.3 at FF (sign-off)
     - 0
     - 0 (router); 23 M3.S.6 (sign-off deck)
     - 7,751.6
     - ``release_1_4.rst``
   * - release 1.5 run: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on clean clones of d52829d (layout), a1f5682 and 778fbda (sign-off and the tail, same build); ``--release`` on 778fbda
     - a1f5682
     - sign-off, SIGNOFF PASS (27 passed), ``--release`` SIGNOFF PASS (28 passed); trunk report FAIL (pending)
     - +138.3
     - 0
     - +7.4 at FF (sign-off)
     - 0
     - 0
     - 7,754.2
     - ``release_1_5.rst``
