route-6: the fourth freeze from an empty folder
===============================================

``make signoff`` on a clean clone of commit a915b68 (the norm step on Q's
column 0) into an empty build folder, 7 threads. The flow is that of
release 1.0. A CI run of c848db9 and a study at 7 threads shared the other
cores. After global route the clone was moved to commit 0f0caed, which adds
the useful-skew step to the ECO (below), and ``make signoff`` went on from
the routed database. No input of the stages up to routing differs between
the two commits.

Synthesis, floorplan and placement
----------------------------------

.. code-block:: text

   synth 546 s: 102,057 cells, 11,640 flops, 19,210.4 um2 before scan
     tracker 53,601 (route-4: 53,081); factor store 13,260; front end 10,859
   floorplan 168 s: die 250.128 x 158.220 um, core 245.808 x 153.900 um (fixed)
     cell area 14,688.9 um2 and SRAMs 5,617.9 um2, utilization 0.537
   global_place 1,026 s
   place 447 s (ideal clocks, SS): WNS -93.9 ps, TNS -1.37 ns, hold +12.2 ps,
     20,810 um2 (55%)

.. image:: img/route-6-place.png

The worst placed path runs from ``u_tracker.engine.rho_copy`` through lane
A's rank-one product (``rho x conj(s)``, about 25 levels of logic) into
``m_rank_im``. The lane's RTL is that of route-4, where no such path was
among the worst twenty, so the difference lies in synthesis and placement:
any RTL change renames the netlist that ABC maps, and the counts of units
that did not change moved too (``u_layer3`` 1,350 cells against 1,465).

Clock tree
----------

.. code-block:: text

   cts 1,493 s
   balancing  round 0: 404.5 to 489.5 ps, target 477.5 (90th percentile)
              final:   460.7 to 491.3 ps, mean 477.3, 299 delay buffers, 0 removed
   SRAM clock pins at SS: 411.5 to 458.6 ps, 23 to 70 ps before the register mean
   after the tree    SS setup -137.1 ps, hold -95.7 / FF -55.9 ps
   after repair      SS setup -2.0 ps (TNS -4.6 ps), hold -2.4 / FF +2.5 ps
   6,571 hold buffers (route-4: 2,502); SLVT 6.5%; 21,691 um2 (57%)

The hold misses after the tree are scan shifts between the factor store's
threshold registers and the shadow (``u_shadow_thresholds`` to
``u_shadow``), whose gated branches are about 95 ps apart at SS. They cost
4,000 more hold buffers than in route-4, and the area still fits.

Global route
------------

.. code-block:: text

   global_route 689 s, overflow 0, ready 1
   before repair  SS setup -35.1 ps (TNS -3.60 ns); FF hold -3.3 ps
   after repair   SS setup -25.4 ps (TNS -144.3 ps); SS hold +4.7 ps; FF hold -8.6 ps (TNS -58.9 ps)

   -25.4 u_tracker.engine.rho_copy[1]_reg          -> u_tracker.engine.lane_a.m_rank_im[18]_reg
   -15.2 u_tracker.engine.rho_copy[1]_reg          -> u_tracker.engine.lane_a.m_rank_im[19]_reg
   -11.0 u_frontend.g_cmul[0].phase[0]_reg         -> u_frontend.g_cmul[0].product_im_im[11]_reg
    -7.7 u_tracker.engine.rsqrt.n_mantissa[13]_reg -> u_tracker.engine.rsqrt.t_slope[12]_reg

.. image:: img/route-6-congestion.png

The congestion sits over the tracker in the west half, as before, with no
overflowing gcell.

The worst path is launched at 522 ps and captured at 458 ps at SS: the
``rho`` registers sit behind their own clock gate, and the tree builder's
four delay buffers and one of ``flow/clock_balance.tcl`` put that small
branch past the target, while lane A's branch stayed below it. The path
has 766 ps of logic, so 64 ps of skew against it decide the miss. The
registers that the ``rho`` branch captures have at least 339 ps of setup
slack (the gate's enable) and 79 ps of hold at FF, so that branch can be
clocked earlier.

Useful skew in the ECO
----------------------

``flow/eco_skew.tcl`` (commit 0f0caed) now runs first in the eco stage, on
the extracted routed database: for the worst failing path whose launch lies
below a balance delay buffer, the buffer comes out when every register and
clock gate below it keeps its delay plus 20 ps of setup slack. One buffer
goes per round, up to eight, and the ECO's hold repair takes the earlier
launches. A copy of the step that reads the global-route database and its
estimated parasitics gave, on route-6:

.. code-block:: text

   round 0 slack -25.4 launch rho_copy[1]         buffer clkdelay_19811732 24.7 ps, 31 sinks, capture slack 339.0  removed
   round 1 slack -11.3 launch lane_a.o_rank_im[3]  buffer clkdelay_28911823 24.0 ps, 1,194 sinks, capture -11.3   kept
   round 1 slack -11.0 launch g_cmul[0].phase[0]   buffer clkdelay_3111565  26.8 ps, 4 sinks, capture 286.8       removed
   round 2 slack  -7.7 launch rotation[2]          buffer clkdelay_27611810 26.8 ps, 5 sinks, capture 63.7        removed
   round 3 slack  -5.3 launch g_cmul[3].phase[0]   buffer clkdelay_22211756 24.7 ps, 2 sinks, capture 416.9       removed
   round 4 slack  -1.5 launch cand_codeword[1]     buffer clkdelay_17111705 28.8 ps, 8 sinks, capture 61.5        removed
   removed 5, worst setup -11.3 ps (lane A, launch and capture on one branch)

Detailed route and ECO
----------------------

.. code-block:: text

   route 5,948 s: 0 router markers (19,107 after iteration 0), no antenna violation, 21,703 um2 (57%)

   eco_skew on the extracted routed database (eco/skew_summary.txt):
   round 0 slack -29.8 launch job_a[1]        buffer clkdelay_28411818 28.1 ps, 10 sinks, capture slack  51.7  removed
   round 1 slack -26.5 launch rotation[2]     buffer clkdelay_27611810 26.5 ps,  5 sinks, capture slack  91.9  removed
   round 2 slack -24.5 launch element[1]      buffer clkdelay_28311817 26.0 ps,  3 sinks, capture slack  53.7  removed
   round 3 slack -13.9 launch rotation[1]     buffer clkdelay_28111815 26.9 ps,  4 sinks, capture slack 153.6  removed
   round 4 slack -10.3 launch rho_copy[1]     buffer clkdelay_19811732 23.8 ps, 31 sinks, capture slack 389.3  removed
   round 5 slack  -3.3 launch job_a[1]        buffer clkdelay_18711721 27.0 ps, 10 sinks, capture slack  27.9  kept
   round 5 slack  -0.1 launch rotation[2]     buffer clkdelay_16711701 25.1 ps,  5 sinks, capture slack  68.3  removed
   removed 6, worst setup -3.3 ps

   eco before repair (skewed extraction): SS setup -3.2 ps, SS hold -17.8 ps, FF hold -19.6 ps (TNS -175.3 ps)
   repair: 1 slew buffer, 1 threshold swap (setup +2.4 ps), 425 hold buffers to the 8 ps margin

On the extraction the job and rotation registers of the engine's schedule
came first: their small branches had also been delayed past the target, and
the paths they launch into the lanes' operand selection missed by up to
29.8 ps. The step took six buffers off, and the one it kept would have left
its branch's captures 0.9 ps of setup slack, under the 20 ps margin. The earlier launches
cost hold (-19.6 ps at FF, on scan inputs next to the engine), which the
repair bought back with 425 buffers, against 204 in route-4.

After the reroute (0 router markers, 115,432 nets rerouted) the extraction
read SS setup -2.7 ps (TNS -3.5 ps, two lane operand registers from
``element[1]``), SS hold +20.9 ps and FF hold -1.0 ps (one scan input,
``u_tracker.slot_y[64]`` to ``u_history.g_bank[1].u_sram.rdata[74]``).
The threshold swap step then stopped with a segmentation fault in
``get_property`` on a path end: it kept the path ends of a pass while its
swaps changed the timing graph, and route-4 had had only one failing
endpoint. The step now reads endpoint and cell names out first, and it is a
make stage of its own (``eco_swap``, writing ``swapped.odb``), so that a
change to it does not route the ECO again. The FF hold miss needs a hold
repair after the reroute, which the flow does not have yet.

The rest of the run had not finished when this record was written.
