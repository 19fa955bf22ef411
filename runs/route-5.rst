route-5: the clock slew ECO on route-4's database
=================================================

Route-4 failed one sign-off check: the clock pin slew at TT was 68.3 ps
against 60 on ten register clock pins. This run finds the cause on route-4's
final database, tries two repairs as a scripted ECO, and continues route-4's
build folder (a clean clone of de792f3) at commit 8365e75 with the new stage
``eco_clock``. Every stage up to ``eco`` is route-4's own (their inputs are
unchanged, so make did not run them again); ``eco_clock``, ``route_report``,
``gds``, the sign-off run and the own checks ran at 8365e75 or later.

Cause
-----

``flow/clock_slew.tcl`` on route-4's final database (TT Liberty alone, the
flow's extraction) gives the same worst pin as the sign-off run:

.. code-block:: text

   u_tracker.engine.step_size[3]_reg/CLK 68.3 clknet_2_1_0_u_tracker.engine.gclk_start
   ... ten step_size registers from 62.1 to 68.3 ps, all on that leaf net
   u_tracker.engine.decisions[9]_reg/CLK 59.5 clknet_2_2_0_u_tracker.engine.gclk_start
   ... fifteen decisions registers from 57.8 to 59.5 ps, all on that leaf net
   max_ps 68.3 over_target 25 over_limit 10 pins 11613

Both nets belong to the gated clock of the tracker engine's start register
group (``u_tracker.engine.gclk_start``, 48 registers), for which the tree
builder made a tree of one root buffer and four leaf buffers. Its leaf
clusters are not compact:

.. code-block:: text

   clknet_2_1_0  leaf buffer at (66, 58) um, 12 sinks: 10 at (28..42, 83..86), 2 at (76, 35)
                 103 um of wire, 17.1 fF of wire against 4.5 fF of pins
   clknet_2_2_0  leaf buffer at (103, 36) um, 16 sinks: 15 at (134..140, 8..14), 1 at (136, 35)

The tree builder put each leaf buffer between two groups of sinks that lie
40 to 50 um apart, so the far group sees the whole wire's resistance. In
route-2 the same registers were placed closer together and the worst pin
was 47.1 ps. The cause lies in the tree builder's clustering of a small
gated branch; the flow's tree step (``flow/cts.tcl``) is unchanged in this
run, so that the routed database of route-4 could be kept, and the fix is a
scripted ECO on that database.

Two repairs tried
-----------------

``flow/eco_clock.tcl`` splits the sinks of each listed leaf net into two
groups by location and gives the group farther from the leaf buffer a
buffer of its own (the leaf buffer's cell, BUFx12), placed at the group's
centre and legalized with every other cell locked. The touched clock nets
lose their wires and are routed again incrementally (0 router markers after
two iterations, 41 minutes at 7 threads), and the fill goes back. Two ways
to hang the new buffer were run side by side on copies of route-4's
database, and timed with ``flow/route_report.tcl`` on a new extraction:

.. list-table:: Trials on route-4's final database (flow's extraction)
   :header-rows: 1

   * - Mode
     - New buffer's input
     - Worst clock pin at TT
     - SS setup
     - SS hold
     - FF hold
   * - before
     - 
     - 68.3 ps (10 over 60)
     - +3.7 ps
     - +12.8 ps
     - +5.6 ps
   * - below
     - the leaf net (one level deeper)
     - 52.0 ps (0 over 55)
     - +5.6 ps
     - +13.5 ps
     - +1.3 ps
   * - sibling
     - the leaf buffer's input net (same depth)
     - 52.0 ps (0 over 55)
     - -2.2 ps
     - +13.5 ps
     - -1.2 ps

With the sibling buffers the root net of the branch carries about 180 um
more wire, which delays all 48 registers of the branch; the below mode
delays only the moved sinks. It is the stage's default. In the below trial
the worst hold path at FF is a scan path into a moved decisions register
(``u_tracker.slot_d[13]_reg`` to ``u_tracker.engine.decisions[13]_reg/SI``,
+1.3 ps, 8 ps hold uncertainty included): the new buffer delays its capture
clock by about 30 ps at FF, wire included. That meets the specification's
hold target, which the 8 ps uncertainty in the SDC carries, but it is under
the 8 ps margin to which the flow's ECO repairs hold.

The trial's script was edited while the trials ran: a block was inserted
ahead of the point that the sessions had reached, they read the rest of the
file at shifted offsets and stopped with a Tcl error after writing their
databases and summaries. The figures above come from those databases, timed
afresh. The stage of this run is a fresh run of the committed script.

The stage in the build
----------------------

.. code-block:: text

   eco_clock 3,832 s at 7 threads (slew lists, edit, incremental reroute, extraction)
   before: max_ps 68.3 over_target 25 over_limit 10 pins 11613
   clknet_2_1_0_u_tracker.engine.gclk_start  12 sinks, 10 moved to clkslew_0 at (33.42, 85.40) um
   clknet_2_2_0_u_tracker.engine.gclk_start  16 sinks, 15 moved to clkslew_1 at (137.83, 11.34) um
   rerouted_nets 4; router_violations 0
   after:  max_ps 52.0 over_target 0 over_limit 0 pins 11613

The stage's own list of route-4's database is the bad input on which its
gate (``over_limit 0`` in the list after the repair) fails: ten pins over
the limit. It repeats the below trial exactly.

Final timing, extracted (``route_report``)
------------------------------------------

.. list-table:: Worst slack (ps) and total negative slack (ps), flow's extraction
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +5.6 / 0
     - +13.5
   * - FF
     - +273.5
     - +1.3

.. code-block:: text

   SS setup  +5.6 u_tracker.engine.element[1]_reg   -> u_tracker.engine.lane_b.o_data[3]_reg
             +7.2 u_tracker.cand_codeword[0]_reg    -> u_tracker.engine.step_size[8]_reg
   FF hold   +1.3 u_tracker.slot_d[13]_reg          -> u_tracker.engine.decisions[13]_reg/SI
             +1.8 u_tracker.slot_d[19]_reg          -> u_tracker.engine.decisions[0]_reg/SI

The report of slew, capacitance and fanout violators is empty at both
corners. The step limit path (``cand_codeword[0]`` to ``step_size``), worst
in route-4 at +3.7 ps, gains from the later capture clock of the moved
``step_size`` registers; the scan paths into the moved ``decisions``
registers lose the same amount of hold.

.. image:: img/route-5.png

Sign-off
--------

Two sign-off runs read route-5's database. The first, ``signoff run
signoff/mdet.toml -j 7 --record`` on a checkout of b7df21e, wrote
``runs/signoff.csv``; its only failure was the ``mdet:clocks`` row, which had
nothing left to cover, and the row went (cb06e55). ``make signoff`` on a
checkout of cb06e55 in the same build folder then found every stage up to
date and ran the sign-off command and the own checks. Its sign-off run, with
the locked limits in place beside the checkout:

.. code-block:: text

   PASS  lock, design, size, structure, bench, coverage, crossings, equiv, grid,
         lvs, macros, placement, parasitics, gatesim, slack, corners, power,
         electrical, rtl, ir, constrained, clocks, exceptions, sdc, drc, mutants,
         routing, goals, record
   N/A   rebuilt, frozen, antenna, levels, faults
   clocks: slew/func/TT 52.03 ps (at most 60), u_history.write_data[43]_reg/CLK; 0 of 11609 pins over
           port_skew/func/SS/clk 11.2 ps (at most 44.4), u_reorder.dec_valid_reg/CLK
   figures: setup_slack_ns=0.005613 hold_slack_ns=0.001282 power_mw=43.907
            cell_area_um2=15918 wire_length_um=5.4118e+05 synth_cells=1.034e+05
   SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's slack check gives setup +5.6 ps at SS, and hold +12.9 ps at SS,
+13.0 ps at TT and +1.3 ps at FF, in both modes. The worst clock pin is now
a history register of the ungated tree, which the ECO did not touch.

``signoff run signoff/mdet.toml --release --out build/signoff_release`` on
the same checkout and database, beside it, ended the same way:
``SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``.

Own checks in ``make signoff``
------------------------------

.. code-block:: text

   PASS signoff      PASS floorplan    PASS fanout     PASS slvt
   PASS scan_shift   PASS four_state   PASS bad_inputs FAIL tracking_loop
   PASS formal       PASS report       PASS views
   fanout_report: 104 decision registers, most loads 14; 1572 factor registers, most 10;
     1712 shadow registers, most 14; 936 working registers, most 10: PASS (limit 16)
   slvt_share: 115899 cells, LVT 54810, RVT 53073, SLVT 8016 (6.9%, limit 35%): PASS
   scan_shift: 17 chains, 760 shifts at 4.0 ns, 277 s: PASS

``tracking_loop`` fails on the drift of Q, as listed in ``signoff/pending``;
the RTL has no norm correction. The views target was up to date: ``make
views`` had run in the same folder beside the first sign-off run
(runs/views-3.rst). The latency and fanout report was written again with
``REPORT_RUN=route-5`` for runs/latency-fanout.rst.

The stages up to ``eco`` were not run again in this folder, so no build of
cb06e55 from an empty folder exists; route-4 built those stages from an
empty folder at de792f3, and make's content stamps found none of their
inputs changed.
