cts-leaf: splitting stretched clock leaves at the tree stage
============================================================

Route-4 missed the clock pin slew limit at TT on ten ``step_size``
registers (68.3 ps against 60, leaf net
``clknet_2_1_0_u_tracker.engine.gclk_start``), and route-5 repaired that by
an ECO on the routed database (``flow/eco_clock.tcl``), which costs a
partial reroute of about an hour. This study moved the split into the tree
step and judged it there, on route-4's placement (commit de792f3) with
placement-estimated parasitics, 7 threads. Nothing was routed.

Finding at the tree stage
-------------------------

A survey script loaded the TT Liberty alone, estimated parasitics and gave,
for each leaf net, the clock pin slew and the same two-means split of its
sinks as ``flow/eco_clock.tcl``, with the distance between the two group
centres (separation) and from the leaf buffer to the far centre (reach). On
route-4's extracted final database it reproduced the ECO's list (68.3 ps,
25 pins over 55 ps, 10 over 60).

.. code-block:: text

   leaf net (gclk_start)   near/far  separation  reach    estimated  extracted
   clknet_2_1_0              2/10       93.4 um   59.9 um   57.7 ps    68.3 ps
   clknet_2_2_0              1/15       24.8 um   59.5 um   81.4 ps    59.5 ps

Of 1,334 leaves, only four have a far group of two registers or more, 20 um
or more from the near group and 50 um or more from the leaf buffer (reach
59.5 to 62.2 um, the next leaf 48.8 um). By estimated slew only
``clknet_2_2_0`` stands out; the net that failed ranks fourth, level with
compact clusters that extracted at 32.6 to 52 ps. The estimate missed these
two nets by +10.6 and -21.9 ps, so the criterion is by location alone.

Tree stage with the split
-------------------------

A pass right after ``clock_tree_synthesis`` gave each such leaf's far group
a buffer of the leaf buffer's cell at the group's centre, driven from the
leaf net (one level deeper, as the ECO's default). It split the four
leaves. An unchanged copy of ``flow/cts.tcl`` reproduced all 17 report
files of the original stage byte for byte, so the differences come from the
split.

.. list-table::
   :header-rows: 1

   * - Placement estimate
     - Original
     - With the split
   * - Worst clock pin slew at TT
     - 81.4 ps
     - 58.0 ps
   * - Pins over 55 / 60 ps at TT
     - 57 / 15
     - 29 / 0
   * - Setup at SS after repair, worst / total
     - -1.2 / -3.9 ps
     - -1.2 / -3.3 ps
   * - Hold at SS, setup at FF, hold at FF
     - +10.2, +259.0, +1.1 ps
     - the same
   * - Cells in the database
     - 115,584
     - 115,565 (4 split buffers, 27 fewer hold buffers)

Insertion and skew of the whole clock were unchanged. Inside the two
touched branches the spread grew from 16 to 42 ps and from 13 to 44 ps,
and repair absorbed it. Driving the new buffer from the leaf buffer's input
net instead kept those branches tight but took the branch's root net to
67 ps at TT.

Not run and not adopted
-----------------------

No routing, extraction or sign-off on the split tree, so the routed slew
under 60 ps without the ECO is not shown. The pass is not in the flow:
route-6 had built its tree before the study ended, and the flow of a
signed-off build must be the flow of its commit. It is the first change
for the next build, with ``flow/eco_clock.tcl`` kept as a guard, which
passes the database on unchanged when no pin is over its target.

Adopted
-------

The pass is now in ``flow/cts.tcl`` with the same criterion. Route-7
(runs/route-7.rst) is the first build with it: on that placement no leaf met
the criterion and nothing was split, so ``flow/eco_clock.tcl`` stays in the
flow as the clock slew repair, not only as a guard.
