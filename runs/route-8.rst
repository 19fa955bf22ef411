route-8: hold repair after the last reroute
===========================================

Route-8 builds RTL a915b68 (the fourth freeze) from an empty folder on a
new machine, 7 threads, with the flow of commit 1b6bfce and the two commits
after it. Its one change against route-7 is in the clock ECO stage
(``flow/eco_clock.tcl``): after the leaf split, hold is repaired to 8 ps at
both corners with LVT and RVT buffers on the extraction of the rerouted
design, the new buffers are legalized with every older cell locked, and
their nets are rerouted incrementally with the split clock nets. If that
partial reroute stops (DRT-1231 in the route-1 trial), every signal net is
routed again. The stage also runs when no clock pin is over its slew target
but hold is under the margin.

No input of the stages up to ``route`` differs from route-7's, and the
stages gave route-7's figures to the tenth of a ps.

Stages up to detailed routing (build folder, files named)
---------------------------------------------------------

.. code-block:: text

   times.txt            synth 492 s, floorplan 166, global_place 935, place 408,
                        cts 1263, global_route 630, route 5947
   route/summary.txt    router_violations 0, antenna_violations 0,
                        design area 21703 um^2 57%
   cts/leaf_split.txt   leaves 1333 split 0
   cts/repaired_summary slow max -2.0 (tns -4.6), slow min -2.4,
                        fast max +275.8, fast min +2.5
   cts/summary.txt      slvt_cells 7632 of 116589 (6.5%), trunk_nets 814,
                        design area 21691 um^2 57%
   global_route         overflow_gcells 0, antenna 0, ready 1;
                        slow max -25.4 (tns -144.3), slow min +4.7,
                        fast max +261.0, fast min -8.6 (tns -58.9)

The stage times are shorter than route-7's (cts 1,263 s against 1,479 s)
on a machine of the same kind with no other flow beside it; a CI run of
1b6bfce shared the cores during global placement and placement.

A check of the new step before the run
--------------------------------------

A copy of the stage, with the split list replaced by the leaf net with the
most sinks under 40, parasitics estimated from placement and written to
SPEF in a session of their own (so that the stage reads SPEF as in the
flow), and detailed routing left out, ran on route-8's global-route
database. A first copy that estimated the parasitics in the same session
stopped in ``repair_timing`` with EST-0104 (inconsistent parasitics state),
because the split had edited the netlist under the estimator; the flow reads
SPEF and does not estimate, as the copy that read SPEF shows:

.. code-block:: text

   before worst_setup_ps -2.9 worst_hold_ps -3.9       (placement estimate)
   net clknet_3_2__leaf_u_factor_store.u_thresholds_layer3_q.gated_clk sinks 22 moved 12 buffer clkslew_0
   hold before_ps -3.9 margin_ps 8.0 buffers 104 after_ps 8.0 (split nets without wire load)
   legalization: 105 cells, max displacement 10.7 um
   rerouted_nets 199

The copy is not committed; it only shows that the step's Tcl runs through
the split, the repair and the legalization.

ECO and threshold swaps
-----------------------

Both stages gave route-6's figures: their inputs are route-6's but for the
swap step's fix (66f4a9a), and the flow is deterministic at 7 threads.

.. code-block:: text

   eco 7,587 s: useful skew removed 6 balance buffers (worst setup -3.3 ps, as route-6)
     before repair (skewed extraction): SS setup -3.2, SS hold -17.8, FF hold -19.6 (TNS -175.3) ps
     repair: 1 slew buffer, 1 threshold swap, 425 hold buffers to 8 ps
     reroute: 115,432 nets, markers 26,635 / 3,016 / 2,017 ... 7 / 7 / 0; 0 router markers
   eco_swap 201 s, on the rerouted extraction:
     before  SS setup -2.7 (TNS -3.5), SS hold +20.9, FF hold -1.0 (TNS -1.0) ps
     pass 1: 4 endpoints under the 2 ps target, 9 swaps (L to SL, R to L), 0 undone for hold
     after   SS setup +8.1, SS hold +20.9, FF setup +268.8, FF hold -1.0 ps

   SS setup  +8.1 u_tracker.cand_codeword[1]_reg   -> u_tracker.engine.step_size[10]_reg
             +8.1 u_tracker.engine.job_a[1]_reg     -> u_tracker.engine.lane_b.o_data[18]_reg
             +8.7 u_tracker.engine.lane_a.o_rank_im[3]_reg -> u_tracker.engine.lane_a.m_rank_im[18]_reg
   FF hold   -1.0 u_tracker.slot_y[64]_reg          -> u_history.g_bank[1].u_sram.rdata[74]_reg
             +4.4 u_tracker.slot_y[63]_reg          -> u_tracker.engine.lane_a.o_base_re[10]_reg
             +4.8 u_history.hist_cand_d[27]_reg     -> u_history.g_bank[0].u_sram.rdata[42]_reg

The threshold swap step, which crashed in route-6, ran through and took
setup from -2.7 to +8.1 ps. The one FF hold miss is route-6's, left by the
full reroute after the ECO's hold repair; the clock ECO stage is the first
to repair hold after it.

Clock ECO with the hold repair
------------------------------

.. code-block:: text

   eco_clock/over_before.txt   max_ps 55.5 over_target 7 over_limit 0 pins 11630
     (the seven pins sit on clknet_2_1_0_u_factor_store.u_shadow_diagonal_c4.gated_clk,
      route-6's leaf)
   hold repair (eco_clock.log): 24 endpoints under the 8 ps margin, 26 hold buffers,
     legalized with every older cell locked (max displacement 1.2 um)

.. code-block:: text

   eco_clock 3,737 s: clknet_2_1_0_u_factor_store.u_shadow_diagonal_c4.gated_clk,
     12 sinks, 6 moved to clkslew_0 at (116.46, 139.86) um
     hold before -1.0 ps, 26 buffers, 8.1 ps on the repair's view (split nets without wire)
     rerouted 53 nets, 0 router markers (no DRT-1231)
     over_after.txt  max_ps 52.7 over_target 0 over_limit 0 pins 11630
   route_report 237 s, gds 31 s (final extraction):
     SS setup +8.1, SS hold +20.8, FF setup +268.8, FF hold -4.6 (TNS -4.6) ps
   FF hold -4.6 u_factor_store.u_shadow.q[199]_reg -> u_factor_store.u_shadow_diagonal_c4.q[13]_reg/SI
     capture clock through clkslew_0: 37.0 ps on the extraction, with the
     wire from the leaf buffer at (141.6, 116.9) um, which the repair did not see

Sign-off (``make signoff``)
---------------------------

.. code-block:: text

   SIGNOFF FAIL mdet (not signed off): 28 passed; failed: slack;
     not applicable: frozen, antenna, rebuilt, levels, faults
   fail hold/func/FF:  -0.004623 ns, u_factor_store.u_shadow.q[199]_reg/QN to
                       u_factor_store.u_shadow_diagonal_c4.q[13]_reg/SI; 1 of 23843 endpoints
   fail hold/shift/FF: the same path

Every other check passed, clocks, electrical, rtl, drc, lvs, routing and
ir among them.

A second hold pass, as a study
------------------------------

The committed stage (hold repair only, as no pin was over the slew target)
ran once more on a copy of route-8's closed.odb and its extraction, in a
folder outside the build: 3 endpoints under 8 ps, 4 hold buffers, 8 nets
rerouted, 0 markers. ``flow/route_report.tcl`` on the result read SS setup
+8.1, SS hold +20.8, FF setup +268.8 and FF hold +8.1 ps. A hold repair on
an extraction that holds every wire therefore meets its margin after the
partial reroute, so the stage now runs in two passes: the split and its
reroute, an extraction, then the hold repair and its reroute. No sign-off
ran on the study's database, which make does not build.
