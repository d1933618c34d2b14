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
