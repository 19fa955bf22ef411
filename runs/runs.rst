Flow runs
=========

One row a run, newest last. Timing is at the SS corner (0.63 V, 100 C) with
5% OCV and 27 ps setup uncertainty, with ideal clocks until a tree is built.
Overflow needs global routing and the DRC count detailed routing. Hold is
the worst of SS and FF once the tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - first tracker, 119,562 cells
     - detailed placement
     - -592.0
     - -919.9
     - +12.3
     - not run
     - not run
     - 23,280
     - place-1.rst
   * - place-2
     - tracker lanes on two-stage multipliers
     - detailed placement
     - -240.5
     - -205.4
     - +12.3
     - not run
     - not run
     - 21,584
     - place-2.rst
   * - place-3
     - tracker with registered lane results, T = 94
     - detailed placement
     - -15.7
     - -0.22
     - +12.3
     - not run
     - not run
     - 21,464
     - place-3.rst
   * - place-4
     - committed RTL, 109,299 cells
     - detailed placement
     - -17.3
     - -0.047
     - +12.3
     - not run
     - not run
     - 21,467
     - place-4.rst
   * - place-5
     - as place-4, with threshold recovery
     - detailed placement
     - -17.3
     - -0.047
     - +12.3
     - not run
     - not run
     - 21,467
     - place-5.rst
   * - groute-1
     - as place-5
     - global route
     - -15.0
     - -0.154
     - -11.8 (FF)
     - 0
     - not run
     - 22,243
     - groute-1.rst
   * - place-6
     - scan-output fix, packed rsqrt rows
     - detailed placement
     - -18.3
     - -0.284
     - +12.3
     - not run
     - not run
     - 21,464
     - place-6.rst
   * - groute-2
     - as place-6, balanced tree, SRAM clock buffers
     - global route
     - -23.3
     - -0.253
     - -8.1 (FF)
     - 0
     - not run
     - 22,306
     - groute-2.rst
   * - groute-3
     - as groute-2, trunk rule at minimum width
     - global route
     - -14.9
     - -0.219
     - -8.2 (FF)
     - 0
     - not run
     - 22,298
     - groute-3.rst
   * - route-1
     - as groute-3, hold ECO
     - GDS, whole sign-off run
     - -42.1
     - -0.696
     - +3.1 (FF)
     - 0
     - 0 router markers; DRC and LVS pass
     - 22,298
     - route-1.rst
   * - cts-trial A
     - as route-1, new balancing, clusters of 16 and 30 um
     - clock tree and repair (placement estimate)
     - -0.3
     - -0.000
     - +2.7 (FF)
     - not run
     - not run
     - not recorded
     - cts-trials.rst
   * - cts-trial B
     - as A, copies of the ten largest clock gates
     - clock tree and repair (placement estimate)
     - -0.3
     - -0.000
     - -16.7 (FF)
     - not run
     - not run
     - not recorded
     - cts-trials.rst
   * - eco-trial
     - route-1's routed database, new ECO
     - ECO repairs; routing stopped with DRT-1231
     - +0.5 (before routing)
     - 0.000
     - not measured
     - not run
     - not finished
     - not recorded
     - eco-trial.rst
   * - route-2
     - RTL 1109eaa (four multipliers), 102,707 cells, new balancing and ECO
     - GDS, whole sign-off run
     - -48.6
     - -0.207
     - +2.1 (FF)
     - 0
     - 0 router markers
     - 21,858 (global route)
     - route-2.rst
   * - route-3
     - RTL 011a2d8 (rsqrt on carry-save stages), 101,512 cells
     - global route; stopped in detailed routing by a machine stop
     - -14.0 (global route)
     - -0.108
     - -9.4 (FF, global route)
     - 0
     - not finished
     - 21,648 (global route)
     - route-3.rst
   * - route-4
     - RTL 011a2d8, flow de792f3 (threshold swaps after the ECO), 101,512 cells
     - final database and GDS; sign-off run stopped (slack passes, clock slew fails)
     - +3.7
     - 0.000
     - +5.6 (FF)
     - 0
     - 0 router markers
     - 21,648 (global route)
     - route-4.rst
   * - route-5
     - route-4's build continued at 8365e75 (clock slew ECO stage), 101,512 cells
     - final database, GDS and a whole sign-off run
     - +5.6
     - 0.000
     - +1.3 (FF)
     - 0
     - 0 router markers
     - 21,648 (global route)
     - route-5.rst
   * - route-6
     - RTL a915b68 (norm step), 102,057 cells, from an empty folder; ECO with useful skew (0f0caed)
     - ECO rerouted; threshold swaps crashed (fixed), sign-off not run
     - -2.7 (after the ECO's reroute)
     - -0.004
     - -1.0 (FF, after the ECO's reroute)
     - 0
     - 0 router markers (route stage)
     - 21,703 (route stage)
     - route-6.rst
   * - cts-leaf
     - route-4's placement, tree stage only, with a leaf split by location
     - clock tree (study)
     - -1.2
     - -0.003
     - +1.1 (FF)
     - not run
     - not run
     - not recorded
     - cts-leaf.rst
   * - route-7
     - RTL a915b68, from an empty folder; leaf split at the tree stage in the flow
     - detailed routing (ECO not run)
     - -25.4 (global route)
     - -0.144
     - -8.6 (FF, global route)
     - 0
     - 0 router markers
     - 21,703
     - route-7.rst
   * - route-8
     - RTL a915b68, from an empty folder; hold repair in the clock ECO stage (1b6bfce)
     - GDS and a whole sign-off run (SIGNOFF FAIL: slack, one FF hold endpoint)
     - +8.1
     - 0.000
     - -4.6 (FF)
     - 0
     - 0 router markers (ECO reroute)
     - 21,703 (route stage)
     - route-8.rst
   * - route-9
     - RTL cfdd3e6 (fifth freeze), from an empty folder; scan_en timed in shift, clock ECO in three passes
     - GDS and sign-off (SIGNOFF PASS: --record at 8c62cba, make signoff at 23759af)
     - +4.9
     - 0.000
     - +8.0 (FF)
     - 0
     - 0 router markers (ECO reroute)
     - 21,761 (route stage)
     - route-9.rst
