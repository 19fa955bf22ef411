route-7: the tree-stage leaf split in the flow, up to detailed routing
=======================================================================

Route-7 builds RTL a915b68 (the fourth freeze) from an empty folder with the
flow of the commit that adds this record, 7 threads. Its one change against
route-6 is the leaf split of runs/cts-leaf.rst in ``flow/cts.tcl``, right
after the tree builder (``split_leaves`` in ``flow/clock_balance.tcl``: far
group of two sinks or more, group centres 20 um or more apart, far centre
50 um or more from the leaf buffer). The run reached detailed routing; the
ECO and later stages had not run when this was recorded, and no sign-off
ran on it.

Figures (build folder, files named)
-----------------------------------

.. code-block:: text

   times.txt            synth 513 s, floorplan 162, global_place 923, place 527,
                        cts 1479, global_route 697, route 6115
   cts/leaf_split.txt   leaves 1333 split 0
   cts/repaired_summary slow max -2.0 (tns -4.6), slow min -2.4,
                        fast max +275.8, fast min +2.5
   cts/summary.txt      slvt_cells 7632 of 116589 (6.5%), trunk_nets 814,
                        design area 21691 um^2 57%
   global_route         overflow_gcells 0, antenna 0, ready 1;
                        slow max -25.4 (tns -144.3), slow min +4.7,
                        fast max +261.0, fast min -8.6 (tns -58.9)
   route/summary.txt    router_violations 0, antenna_violations 0,
                        design area 21703 um^2 57%

What it decided
---------------

- On this placement no leaf meets the location criterion, so the pass split
  nothing, and the tree, repair and global route figures equal route-6's to
  the tenth of a ps. The flow is deterministic at a fixed thread count, and
  the pass costs nothing where it does not act.
- The leaf that route-6's clock slew ECO split (a gated ``shadow_diagonal_c4``
  branch, 55.5 ps at TT after extraction, against the repair target of 55
  and the limit of 60) is not a stretched leaf by location. The tree-stage
  split therefore does not replace the clock ECO here, and the FF hold miss
  that the ECO's new clock buffer caused in route-6 (-4.8 ps) is still to be
  expected after ``eco_clock``. A hold repair after the last reroute is still
  missing from the flow (design review C10; README weaknesses).

Not run
-------

ECO, threshold swaps, clock slew ECO, final extraction, GDS and sign-off. No
layout picture is committed for this run, since its placement equals
route-6's (runs/img/route-6-place.png).
