Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and reported each fault with its failing case (R1 to R13). The changes that
followed were reviewed the same way (S1 to S4). Bench runs are named as in the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Around a swap between two distant factor sets, the boundary vector and
       the three before it read the same R row in overlapping cycles, so a row
       loaded at once mixes both sets in one of them.
     - serious
     - Each R[k][j] loads when the swap flag reaches the stage that multiplies
       it by s[j], and each diagonal entry with its thresholds at its slicer.
       The thresholds sit in the shadow, so a load is a plain copy.
     - swap, with inputs near the thresholds and vectors V and V-1 to V-3
       checked
   * - R2
     - After a swap to non-identity factors, ``rst_n`` held low with no
       traffic never clocks the gated factor registers, and they keep the old
       factors.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - core_reset, four-state simulation
   * - R3
     - A write in the first ``hclk`` cycle after ``hresetn`` rises meets a
       slave still held by a reset synchronizer, is lost and answers OKAY.
     - serious
     - ``hresetn`` is a direct synchronous reset timed as an AHB input. The
       first core edge that accepts vectors and verdicts is specified.
     - fabric_reset, core_reset, each with an access, ``eq_valid`` and
       ``vd_valid`` in the first cycle after the reset
   * - R4
     - A reset of one side during a waiting access loses or repeats it. A
       short ``rst_n`` pulse is missed by the fabric, or a one-cycle
       ``hresetn`` clears the acknowledge synchronizer and the next access
       completes at once with stale data.
     - serious
     - The core acts only on a request first seen low and holds a reset flag
       until the fabric has seen it. The fabric's acknowledge synchronizer is
       not reset, and a new request waits for the acknowledge low. ``rst_n``
       lasts at least four ``hclk`` periods.
     - core_reset with pulses of 1, 4, 12 and 20 cycles, fabric_reset with a
       one-cycle pulse, at several ``hclk`` phases
   * - R5
     - After a core reset at tag 700 the tags restart, and a legal late pass
       verdict for the old codeword 576 to 639 passes the age check and
       updates from the new vector 639.
     - serious
     - Every verdict is late until 1,024 vectors have been recorded after the
       reset.
     - core_reset, verdicts
   * - R6
     - At full rate with every codeword passing, the wait for the shadow and a
       run of 105 to 115 cycles miss every second boundary, and half the
       verdicts are dropped.
     - serious
     - The tracker updates its own working copy, the candidate is read at the
       verdict, and a fixed schedule keeps the read and run within 100
       cycles. *Specification*, section Tracker, shows the margin at 26
       cycles of latency.
     - workload and tracking, with no dropped verdicts and a swap at every
       boundary after the first update
   * - R7
     - A decoder framing codewords at tags 64k+40 to 64k+103 sees swaps inside
       its codewords, and a verdict with the last tag maps to the next
       codeword.
     - serious
     - ``CW_PHASE`` sets the boundary, a verdict may carry any tag of its
       codeword, and the candidate is the first vector plus ``TRACK_INDEX``.
     - verdicts and tracking, framing at offset 40 with first and last tags
   * - R8
     - A factor write during a swap or a run mixes generations, for example
       the order written 16 cycles after a boundary vector, or R[1][1] written
       during a run after clearing the enable.
     - serious
     - Factor writes reach the working copy only, and get ERROR while
       tracking is enabled, a run or copy is pending, the slot is occupied or
       a swap lock holds. ``STATUS.BUSY`` shows it.
     - registers, swap and swap_lock, expecting ERROR and unchanged decisions
   * - R9
     - If trial synthesis chose 4 multipliers, the workload's interval of 4
       would fail a fixed goal of 2, although the requirements accept it.
     - serious
     - ``NUM_CMUL`` is 8 or 4, the bench prints it, and the goal is the
       interval times ``NUM_CMUL``, at most 16.
     - workload, goals check
   * - R10
     - With ``TRACK_INDEX`` 0, a verdict 955 vectors after its codeword meets
       the stated deadline of 960, but its candidate, 1,018 old, is rejected.
     - minor
     - One deadline for any ``TRACK_INDEX``, 952 vectors after the codeword's
       last vector.
     - verdicts, delays of 952 and 953 with ``TRACK_INDEX`` 0 and 63
   * - R11
     - M6 and M8 are both horizontal, so the M8 straps need never meet M6 and
       the M9 pins feed nothing.
     - minor
     - Sparse vertical M7 straps join M6 to M8.
     - CI floorplan and grid checks on both nets, then the sign-off grid and
       IR checks
   * - R12
     - Scan stitching adds one load to every clone, so a clone built for 16
       loads ends with 17.
     - minor
     - Each clone serves at most 15 functional loads.
     - fanout report on the placed and stitched database
   * - R13
     - The cell ceiling of 100,000 lets a netlist far above the planned
       50,000 cells pass.
     - minor
     - Not adopted. The ceiling is twice the estimate because synthesis
       settings alone move the count by half. The count at the first
       synthesis and the choice of ``NUM_CMUL`` hold the size.
     - cell count at first synthesis
   * - S1
     - The tracker forms its error from a stored vector rotated by older
       factors. After a software reload with a new order, stale verdicts also
       feed the new factors.
     - serious
     - Partly fixed. A swap of loaded factors discards the waiting candidate,
       and verdicts for codewords started before that swap are late (load
       guard). The delayed-error loop itself stays open, because its fix
       needs the input vector stored with the candidate, which changes the
       history content that the requirements fix.
     - registers, verdicts. ``scripts/tracking_loop.py`` shows the open
       part: at a 15-codeword delay ``STEP`` 8000 oscillates and 20000
       diverges.
   * - S2
     - Fixed-point rotations slowly lose the orthonormality of Q.
     - serious
     - Fixed at commit a915b68. The working copy has 6 guard bits on Q and 4
       on R, and rounds only at the copy to the shadow. Each run also takes
       one Newton step on the norm of Q's column 0 between the sweeps.
     - ``scripts/tracking_loop.py`` on the model: without the step 1.2e-2
       after 1,000 runs and 1.32e-1 after 100,000, with it 5.4e-4 after
       100,000, against one active LSB of 3.9e-3. Tracker unit cases hold
       the RTL to the model
   * - S3
     - A fabric reset during a core write can corrupt the running
       configuration.
     - serious
     - Fixed. The held address, data and direction and the acknowledge
       synchronizer are not reset, and after ``hresetn`` rises the fabric waits
       five ``hclk`` cycles and for the acknowledge low before a new request.
     - fabric_reset
   * - S4
     - Factors cannot be reloaded while an update waits for a boundary and no
       traffic comes.
     - serious
     - Fixed. A waiting shadow does not make the block busy, and a ``LOAD``
       replaces it.
     - registers

Closure findings
----------------

The first full pass to a routed layout (route-1) and its sign-off run showed
the faults below. Each was fixed at its cause before the next build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The sizing rule picks whichever of 8 and 4 multipliers comes nearer
       50,000 cells. The first synthesis counted 109,299 at 8, and 4 gives
       about 99,000, yet the block was frozen at 8.
     - serious
     - Built with ``NUM_CMUL`` = 4 (one vector every four cycles, latency
       still 19). The 8-multiplier schedule stays behind the parameter and
       ``make bench8`` runs its workload and swap cases.
     - every bench run at 4 (workload interval 4.00), ``make bench8``,
       synthesis count of route-2
   * - C2
     - ``flow/floorplan.tcl`` derived the outline from each new netlist, so
       any synthesis change moved the die that the freeze had fixed.
     - serious
     - The outline is derived once more from the refrozen netlist and then
       written into the flow as fixed figures; the derivation stays in the
       specification.
     - ``scripts/check_floorplan.py`` in CI, sign-off goal
       ``die_area_um2``
   * - C3
     - The clock balancing delayed whole subtrees where a leaf net also drove
       tree buffers, and had no check against passing the latest sink. In
       route-1 the ungated tracker registers launched at 519 ps against
       394 ps at the gated lane registers (setup -42.1 ps at SS).
     - serious
     - Only register loads move behind a delay buffer, a group is raised only
       when more than 12 ps early, and a buffer that takes its group past the
       latest sink comes out. The placement estimate keeps the branches'
       order, so balancing stays there.
     - ``runs/cts-trials.rst``, ``flow/clock_branches.tcl`` before and after
       in route-2
   * - C4
     - The ECO stage repaired hold only. Setup repair on the routed database
       stopped with RSZ-0074, and nothing repaired slew, capacitance or
       fanout on the extracted wires.
     - serious
     - The ECO repairs slew, capacitance and fanout, then setup by sizing and
       threshold swaps without new buffers on routed nets, then hold with an
       8 ps margin, and reroutes the touched nets.
     - ``runs/eco-trial.rst``, route-2
   * - C5
     - The inverted core reset reached routing as one CKINVDCx20 driving 100
       gates, which met slew on the placement estimate and missed it by 44 ps
       extracted (0.364 ns at SS against 0.32).
     - serious
     - A fanout limit of 32 for repair from placement on, and repair with a
       15% slew and capacitance margin at placement.
     - route-2 sign-off, electrical
   * - C6
     - Register arrays of the front end and the tracker lanes became memories
       in synthesis, so the netlist's register names did not line up with
       the RTL's bits, and the RTL comparison paired the wrong bits.
     - serious
     - Front-end and lane registers are plain vectors, and synthesis keeps
       read registers out of memories (``-nordff``), splits nets and renames
       flops before mapping.
     - sign-off rtl check on route-2
   * - C7
     - The fanout report of route-1 counted 81 factor registers over 16
       loads: 30 on the R offset copies and 27 on a diagonal clone of the
       shadow. The report's own pattern had skipped those registers, so it
       had passed.
     - serious
     - The offset copies hold the constant part of the product ready-made,
       from registered sums in the shadow, and the diagonal has one clone per
       adder input. The report now counts every factor register group.
     - ``scripts/latency_fanout_report.py`` on route-2
   * - C8
     - Once synthesis kept the reciprocal square root's table registers
       where the RTL puts them (C6), the stage from ``n_mantissa`` through
       the 48-entry table, the curve product and its adder was longer than
       the clock: -48.6 ps at SS in route-2, and the stages on either side
       had no slack to lend.
     - serious
     - Every stage of the reciprocal square root ends on a carry-save pair
       and the carry of its low bits; the next stage adds them at its
       start. The table is a function with its own address copy for the
       curve part. 217 cells fewer.
     - tracker unit bench (all 49,152 mantissas, bit-exact with the model),
       global route of route-3 (rsqrt paths gone from the worst list),
       route-4
   * - C9
     - The tree builder gave two leaf buffers of the tracker engine's start
       branch (48 registers behind one clock gate) two groups of sinks 40 to
       50 um apart each, with the buffer between them. In route-4 ten
       ``step_size`` registers saw 68.3 ps of clock slew at TT against 60.
     - serious
     - A scripted ECO stage on the final database (``flow/eco_clock.tcl``)
       gives the far group of each leaf net over 55 ps a buffer of its own
       and reroutes the touched clock nets. The tree step is unchanged.
     - ``runs/route-5.rst`` (two trials), ``flow/clock_slew.tcl`` in the
       stage, sign-off clocks check of route-5. A split at the tree stage
       is studied in ``runs/cts-leaf.rst``
   * - C10
     - Balancing delays small gated branches, which it judges on placement
       estimates, past the target while the lane branches that they feed
       stay below it. At route-6's global route the ``rho`` branch launched
       at 522 ps into lane A at 458 ps (-25.4 ps at SS), and on the routed
       extraction the engine's job and rotation registers missed by up to
       29.8 ps the same way.
     - serious
     - A useful-skew step first in the ECO (``flow/eco_skew.tcl``) takes a
       balance delay buffer off the launch of the worst failing path when
       every capture below it keeps the buffer's delay plus 20 ps. The
       balancing itself is unchanged.
     - ``runs/route-6.rst`` (six buffers taken off, setup -29.8 to -3.3 ps
       before repair)
   * - C11
     - The ECO repairs hold to 8 ps and then routes every signal net again,
       clock nets included, so the hold it bought does not survive the
       reroute: route-6 read FF hold -1.0 ps after it (one scan input), and
       the clock slew stage's extra leaf buffer later cost -4.8 ps, with no
       hold repair after either.
     - serious
     - The clock ECO stage, the last to change the netlist, runs in passes
       of their own: the leaf split and its reroute, then hold repair to
       8 ps at both corners on that result's own extraction with a reroute
       of the new buffers' nets, then the same in the shift mode. If a
       partial reroute stops, every signal net is routed again.
     - ``runs/route-8.rst`` (one pass, and the hold pass rerun on its
       database), ``runs/route-9.rst`` (45 hold buffers on the split
       design, FF hold +8.0 ps at sign-off)

Review of the changed specification
-----------------------------------

The specification with four multipliers, the offset sums and the tracker's
step limit was reviewed in the same way, from the requirements and the
specification alone, with cases worked cycle by cycle. The review came after
the RTL of route-2 was frozen, so T1 and T2 stay open in that build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - The limit table is above the loop's stability bound for small n. With
       every codeword passing, ``TRACK_INDEX`` 63 and ``STEP`` 16000, each
       run starts with n = 2 and keeps 16000 (L(2) = 16384), a loop gain of
       0.648 against 0.618 allowed, so the loop diverges. From n = 16 on, the
       flat 2184 lets step times n pass 2^15.
     - serious
     - Fixed after route-2: L(n) = floor(2^15 / (n + 1)) for n = 1 to 31 in
       one 32-entry table, L(0) = 65535. On average symbols the gain
       1.33 / (n + 1) stays under the stable bound for every n.
     - ``scripts/tracking_loop.py`` at delays of 1, 2, 4 and 15 codewords,
       and ``--steps 16000 --delay 2`` (overshoot 0.24 and 9 crossings
       before, 0.10 and none after). Tracker unit case limit, every n with
       steps around its limit
   * - T2
     - n counts swaps, not updates. A result that still waits in the shadow
       at the next start, or two copies that share one swap, make the real
       delay n + 1. With boundaries every 256 edges and verdicts at B+200, a
       run with n = 4 really has five updates in flight, and ``STEP`` 10000
       (limited to 8192) diverges.
     - serious
     - Fixed after route-2: the tracker counts copies into the shadow. Each
       accepted boundary vector records the count, a copy at its own edge
       included, and at the start edge, with the engine idle, the count less
       the entry of the candidate's codeword is the number of updates in
       flight.
     - Tracker unit case limit, with boundaries beside a copy. Bench run
       tracking, whose runs have five updates in flight where four were
       swapped in (``STEP`` 9000 limited to 5461)
   * - T3
     - The Clock gating section said the shadow is enabled only at a copy,
       while the thresholds and offset sums are formed one edge later. Built
       that way, the sums would keep the old R.
     - minor
     - Fixed in the specification. The RTL already loads them at the edge
       after the copy.
     - swap, registers (bit-exact with the model)
   * - T4
     - The interface specification did not say that a run's step depends on
       the swap count, so a bench written from it would expect ``STEP``
       where the block uses L(n).
     - minor
     - Fixed: the ``STEP`` register describes the limit, its reset and its
       framing.
     - tracking

The norm step on Q's column 0 (commit a915b68) was reviewed the same way,
from the requirements and the changed *Specification* and *Tracker
algorithm* alone, with the factor worked for norms from 0 to 32 and every
dependency of the changed schedule checked edge by edge. The reviewer ran
neither the model nor the script, so the drift figures were not confirmed
by the review. The findings below were fixed in the documents before the
run of the new RTL was recorded. None changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - At \|q\|^2 = 1.01 with a zero error the formula gives 32,604, yet the
       text said the factor "is exactly 2^15" there.
     - minor
     - Fixed: z is forced to 2^15 when u_0123 = 0.
     - tracker unit cases. A hand mutant that drops the forcing fails
       chain and random
   * - N2
     - The placeholder for the step's cell cost was left in the
       specification, and no figure covered the new hardware.
     - serious
     - Fixed: 102,057 cells at a915b68 (route-6 synthesis), 545 more than at
       011a2d8.
     - route-6 synthesis
   * - N3
     - The two drift estimates disagreed (1,500 against 3,500 runs to one
       LSB) and both used the eight-multiplier run rate.
     - serious
     - Times given at one run per 256 cycles. The coarser estimate is named
       as such. Both are by reasoning, and the script's figures replace
       them.
     - ``scripts/tracking_loop.py``
   * - N4
     - The release status did not say whether release 1.0 holds the step.
     - serious
     - Fixed: release 1.0 (cb06e55) has the RTL of 011a2d8 without it, and the
       fourth freeze, a915b68, has it.
     - README status
   * - N5
     - The power unit's rate, the Q row order and the coefficient stores of
       the moved rows were not stated, so rows 2 and 3 at 61 could have read
       unscaled entries.
     - minor
     - Fixed in the schedule table: one entry an edge with the previous sum
       as addend, rows in order 0 to 3, and the store each rotation uses.
     - tracker unit cases (bit-exact)
   * - N6
     - At a delay of 15 codewords, ``STEP`` 8000 and 20000 both run at
       L(15) or L(16), yet the loop table gives them different rise times.
     - minor
     - Explained in the specification: they differ only in the first
       codewords and the noise. Rise and overshoot are defined.
     - ``scripts/tracking_loop.py``
   * - N7
     - ``STEP`` 0 on a loaded negative diagonal negates a row of R and a
       column of Q, which the old text called unchanged.
     - minor
     - Fixed in *Tracker algorithm*, Error and step.
     - not run
   * - N8
     - The reciprocal square root table is not in the documents, so a model
       cannot be written from the text alone, and the reload interval is not
       given.
     - minor
     - Open. The table is ``RSQRT_TABLE`` of the model, and the reload
       interval belongs to system software.
     - rsqrt unit bench, every mantissa

Findings on the fourth freeze
-----------------------------

The faults below were found in the RTL and constraints of the fourth freeze
(commit a915b68), each with a case worked against *Interface* and the
constraints. Each was fixed at its cause, and the RTL was frozen again at
commit cfdd3e6 (the fifth freeze).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 34 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - ``HSTATUS`` read back to back through a core reset returns 0x0
       (``CORE_READY`` 0 with ``CORE_RESET`` 0) at the first ``hclk`` edge
       at which the fabric sees the flag, and the first read after a
       fabric reset inside a core reset does the same. The read took
       ``CORE_RESET`` from its register, one cycle behind the flag and
       cleared by ``hresetn``.
     - minor
     - The read returns the value that ``CORE_RESET`` takes at the read's
       own address phase.
     - hstatus
   * - F2
     - A read of ``HSTATUS`` in the data phase of a W1C to it returns the
       value from before the write.
     - minor
     - Same fix as F1, which includes the write in that value.
     - hstatus
   * - F3
     - A ``STATUS`` read or a factor write sampled at the edge after a
       swapping vector is accepted sees ``BUSY`` and ``SWAP_LOCK`` at 0,
       and the write is performed. The lock register rose one edge after
       the swap decision, which already refused copies there. The model
       had the same fault.
     - minor
     - ``BUSY`` and ``SWAP_LOCK`` come from the copy refusal (the swap
       decision or the lock register), in the RTL and in the model.
     - swap_lock
   * - F4
     - In ``shift`` the case analysis held ``scan_en`` at 1, so no path
       from the port to about 11,600 SE pins and the clock gates' test
       enables was timed in any mode, and its 1.0 ns budget had no
       endpoint. The crossing exceptions from ``clk`` also took in
       ``scan_en`` at 39 fabric flops.
     - minor
     - ``shift`` has no case analysis, its core-to-fabric exceptions start
       at the core's registers, every electrical repair in the flow
       releases ``scan_en``, and the clock ECO stage repairs hold in
       ``shift`` and reports the tree's insertion delay. With ``scan_en``
       free, the crossing search sees the functional crossings in
       ``shift`` too, and the sign-off configuration lists them in both
       modes.
     - ``runs/route-9.rst``, sign-off timing in ``shift`` (59,656 timed
       endpoints, setup +2,128.8 ps at SS)
