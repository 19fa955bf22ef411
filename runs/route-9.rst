route-9: the fifth freeze, with scan_en timed in shift
======================================================

Route-9 builds RTL cfdd3e6 (the fifth freeze: the ``HSTATUS`` read value and
``BUSY`` at the first edge of a swap lock) from an empty folder on a new
machine, 7 threads. make started at commit 20736d1, whose flow releases
``scan_en`` from its case analysis for every electrical repair (placement,
global route and ECO). Each later stage takes the content of its inputs when
make reaches it, so the clock ECO stage is that of 072fb68 and the commits
after it: three passes (leaf split, hold in ``func``, hold in ``shift`` with
the scan enable report), on constraints whose ``shift`` mode times
``scan_en`` (64527b0 for the crossing exceptions).

Synthesis counts 102,447 cells (tracker 53,866), 390 more than a915b68 for
a change of a few gates; the count moves with the synthesis tool's choices.
The netlist fills the fixed outline to 53.8% at the floorplan.

Stages up to global routing
---------------------------

.. code-block:: text

   times.txt            synth 380 s, floorplan 116, global_place 846, place 290,
                        cts 1436, global_route 769
   place/summary.txt    design area 20857 um^2 55%, wns -13.7 ps (placement estimate)
   cts                  leaf split by location: 2 leaves (clknet_4_14__leaf_clk_regs,
                        10 sinks, 7 moved, groups 50.5 um apart; one gated leaf of
                        u_y_upper_record, 9 sinks, 2 moved)
                        balance: 11,528 registers, 377.6 to 501.2 ps, target 465.4 ps
   cts/repaired_summary slow max -3.7 (tns -29.0), slow min +15.6,
                        fast max +254.8, fast min +2.2
   global_route         overflow_gcells 0, antenna 0, ready 1, 58% utilization;
                        slow max -6.4 (tns -60.1), slow min +14.7,
                        fast max +248.3, fast min -8.0 (tns -66.1)
   SS setup  -6.4 u_tracker.engine.rho[1]_reg -> u_tracker.engine.lane_a.m_rank_re[17]_reg
   FF hold   -8.0 u_record.u_y_lower_record.g_hop[3].u_reg.q[1]_reg -> u_history.write_data[105]_reg

The global route reads setup 19 ps better than route-8's (-25.4 ps), on a
new netlist and placement. The worst path is a tracker lane path, not a
launch from a delayed gated branch as in route-6 to route-8, and the tree
step split two stretched leaves, where it split none in route-7 and route-8.
Which of these changes moved the figure was not examined. The congestion map (below) shows the
known hot area over the tracker, west of the SRAMs, with no overflow.

.. image:: img/route-9-place.png
   :width: 400

.. image:: img/route-9-congestion.png
   :width: 400

Detailed routing and the ECO
----------------------------

.. code-block:: text

   route 6,919 s        router_violations 0, antenna_violations 0,
                        design area 21761 um^2 58%
   eco, useful skew     on the routed extraction: SS setup -30.0 ps from
                        u_tracker.engine.job_a[0]_reg; 6 balance delay buffers
                        removed above tracker engine launches
                        (each capture keeping 50.7 to 148.0 ps), SS setup +3.8 ps
   eco, before repair   SS setup +3.8, SS hold -19.4, FF setup +267.1,
                        FF hold -18.7 (TNS -63.2) ps
   eco, repair          repair_design changed nothing (scan_en released);
                        no setup repair needed; 366 hold endpoints, 362 hold
                        buffers to the 8 ps margin; every signal net rerouted
   eco 7,512 s          rerouted_nets 115,722, router_violations 0
   eco_swap 186 s       on the rerouted extraction: SS setup +1.0, SS hold +10.1,
                        FF setup +255.3, FF hold +6.0 ps (TNS 0 at both corners);
                        1 endpoint under the 2 ps target, 2 swaps
                        after: SS setup +4.9, SS hold +10.1, FF setup +255.3,
                        FF hold +6.0 ps
   FF hold   +6.0 u_tracker.engine.lane_b.o_data[16]_reg -> u_tracker.engine.error[39]_reg
             +6.1 u_history.hist_cand_d[25]_reg -> u_tracker.slot_d[25]_reg
             +6.5 scan_in[13] -> u_frontend.g_cmul[0].product_im_re[10]_reg

Unlike route-6 to route-8, the rerouted design has no negative slack at
either corner before the clock ECO stage. FF hold is 2 ps under the flow's
8 ps repair margin, which the clock ECO's hold pass takes up.

The clock ECO, GDS and sign-off
-------------------------------

The run stopped after ``eco_swap`` in one session so that the work could
land, and went on in the next from the same build folder: ``make signoff
THREADS=7`` at commit 1413648 ran synthesis again (the bench list in
``design.json`` had changed since the run began), found the netlist
identical to the one laid out, and took up the run at the clock ECO.

.. code-block:: text

   eco_clock 7,139 s    three passes, each rerouting only the nets it touched
   split pass           4 clock pins' groups over 55 ps at TT, all on leaves of
                        u_history.u_write_gate (worst 99.9 ps); 4 buffers,
                        8 nets rerouted, 0 router markers
   hold pass (func)     on the split design's extraction: FF hold +3.6 ps;
                        45 hold buffers to the 8 ps margin, 90 nets rerouted,
                        0 router markers
   shift pass           on the held design's extraction: setup +2,129.7 ps,
                        hold +8.0 ps; no buffer needed
   clock slew after     max 54.8 ps at TT, 0 of 11,630 pins over 55 ps
   route_report 257 s   slow max +4.9, slow min +16.7, fast max +255.4,
                        fast min +8.0 ps (TNS 0 at both corners)
   gds 31 s

.. image:: img/route-9.png
   :width: 400

Sign-off
--------

The first ``signoff run signoff/mdet.toml`` (inside ``make signoff``, at
1413648) failed three checks, none of them on the layout:

- ``slack``: nothing failed under the pending row of route-8's FF hold miss,
  which sign-off asks to remove. Slack passed at every corner of both modes:
  SS setup +4.9 ps, FF hold +8.0 ps in ``func``; ``shift`` setup +2,128.8 ps
  at SS.
- ``crossings``: 80 crossings unlisted in ``shift``. With ``scan_en`` free in
  that mode's constraints, the crossing search sees the functional crossings
  there too; the entries named only ``func``. Listed in both modes (commit
  8c62cba), the check passed (8 of 8) on the same database.
- ``record``: the shift mode now times ``scan_en``, so timed endpoints rose
  from 47,818 to 59,656 and exceptions fell from 16 to 15 against the
  record of route-5.

Every other check passed, among them lvs, drc (84 windows, 0 markers in
judged rules), electrical, clocks (port skew at most 20.8 ps at SS in
``func``, clock pin slew 54.8 ps at TT), ir (VDD 1.90%, VSS 1.78%), power
(43.8 mW at TT) and gatesim (24 of 24).

The scan enable tree in shift
-----------------------------

The clock ECO's shift pass reports the tree from the ``scan_en`` port to
the 11,768 SE pins and clock-gate test enables on the routed extraction of
the held design (``eco_clock/scan_enable.txt``):

.. code-block:: text

   slow hold  endpoints 11768 insertion_ps 131.2 to 582.7 worst_slack_ps 61.0
   slow setup endpoints 11768 insertion_ps 150.2 to 695.7 worst_slack_ps 2129.7
   fast hold  endpoints 11768 insertion_ps 66.2 to 326.3 worst_slack_ps 27.0
   fast setup endpoints 11768 insertion_ps 76.2 to 397.7 worst_slack_ps 2483.4

Before the run reached the clock ECO, the stage's shift pass ran as a check
on a copy of route-9's clock tree database, with parasitics estimated from
placement in place of the SPEF that the stage reads, and with routing left
out. The copy is not committed. It shows that the pass runs and what it
reports:

.. code-block:: text

   eco_clock/scan_enable.txt (shift, placement estimate)
   slow hold  endpoints 11768 insertion_ps 140.0 to 621.7 worst_slack_ps 69.0
   slow setup endpoints 11768 insertion_ps 160.7 to 738.3 worst_slack_ps 2080.7
   fast hold  endpoints 11768 insertion_ps 71.2 to 351.1 worst_slack_ps 29.2
   fast setup endpoints 11768 insertion_ps 81.7 to 428.0 worst_slack_ps 2453.6
   summary_shift.txt: before worst_setup_ps 2080.7 worst_hold_ps 2.2
                      hold before_ps 2.2 margin_ps 8.0 buffers 48 after_ps 8.0

The shift mode's worst hold (2.2 ps) is the ``func`` mode's, on scan inputs,
which the hold pass before it repairs in the flow. Every one of the 11,768
scan enable endpoints has both checks; with the core-to-fabric exceptions
starting at the clock, 39 of them had no hold check (placed database, 11,729
hold endpoints).

The synthesized netlist
-----------------------

``signoff run signoff/mdet.toml --only size,equiv,rtl,structure,crossings,gatesim``
ran on route-9's ``synth.v`` while the layout was in progress. Every bench
run, the new ``hstatus`` and ``swap_lock`` among them, passed on the netlist
from each of the four start states that sign-off draws (gatesim, 12 of 13
items), and ``size`` passed (104,330 cells in sign-off's count). The checks
that read the final database (the final netlist's simulation, equivalence,
rtl, structure and crossings) could not run without it and failed for that
reason alone, as a check that cannot run must.

``signoff run signoff/mdet.toml --record`` at 8c62cba, on the same final
database, then gave SIGNOFF PASS (28 checks passed; not applicable: frozen,
antenna, rebuilt, levels, faults, and record, whose figures that run writes
to runs/signoff.csv). The own checks of the first ``make signoff`` all
passed: floorplan, fanout (at most 16 loads, on a shadow threshold
register), SLVT (7.0%), scan shift (17 chains, 761 shifts), four-state, bad
inputs, tracking loop, write_go proof, report and views (runs/views-4.rst).

``make signoff THREADS=7`` on a clean checkout of 23759af (this record's
sign-off text, the new runs/signoff.csv and the crossing entries of
8c62cba), in the same build folder, found every stage up to date and gave
SIGNOFF PASS for ``mdet`` (29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults), with ``record`` passing against the new record,
and PASS for every own check in ``build/mdet/own_checks.txt``.
