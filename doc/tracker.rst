Tracker algorithm
=================

The tracker keeps a working copy of Q and R with guard bits and folds one
rank-one update into it per run. A run takes the candidate's rotated vector y
and decisions d, forms the error e = y - R s against the working R, turns the
scaled error onto the first unit vector with three complex Givens rotations,
adds the rank-one term to the first row of R, restores the triangle with three
more rotations and makes the last diagonal entry real with a phase rotation.
Every rotation acts on two rows of R and the matching two columns of Q, so the
product Q R moves by mu Q e s^H while Q stays unitary up to rounding.

Everything below is integer arithmetic and is defined bit for bit by
``model/tracker.py`` (``track_update``). The RTL is ``mdet_tracker`` with its
engine ``mdet_tracker_engine``, two ``mdet_tracker_lane`` instances,
``mdet_tracker_power`` and ``mdet_rsqrt``. Every wide product in the lanes and
the power unit is an ``mdet_trk_multiplier``.


Rounding and saturation
-----------------------

Every narrowing rounds half up and then saturates. Rounding a value v by n
bits means floor((v + 2^(n-1)) / 2^n), an arithmetic shift of the sum.
Saturating to b bits clamps to [-2^(b-1), 2^(b-1) - 1], or to [0, 2^b - 1] for
an unsigned field. Products and sums before a narrowing are exact.


Formats
-------

.. list-table:: Working copy and engine values
   :header-rows: 1
   :widths: 26 12 62

   * - Value
     - Bits
     - Meaning
   * - Q entry, working
     - 16 + 16
     - re and im, value / 2^14 (1.0 = 16384)
   * - R entry, working
     - 16 + 16
     - re and im, value / 2^7 y-LSB. A diagonal entry has im = 0 outside a run
   * - R subdiagonal (1,0), (2,1), (3,2)
     - 16 + 16
     - temporaries of a run, 0 outside it
   * - y
     - 12 + 12
     - rotated vector from the history, y-LSB
   * - s
     - 5 + 5
     - symbol 2 dI - 15, 2 dQ - 15
   * - e
     - 15 + 15
     - error, 2^-3 y-LSB
   * - u
     - 34, unsigned
     - power sum \|a\|^2 + \|b\|^2 of two entries
   * - mantissa V
     - 16, unsigned
     - u 4^L rounded to its top 16 bits, in [2^14, 2^16)
   * - level L
     - 5
     - normalizing shift of u, -1 to 15
   * - y_inv
     - 16, unsigned
     - 1 / sqrt(u) = y_inv 2^(L - 31)
   * - root
     - 15, unsigned
     - sqrt(u) = root 2^(1 - L)
   * - c, d
     - 16 + 16
     - rotation coefficients, value / 2^14
   * - rho
     - 15, unsigned
     - step-scaled error norm, 2^-11 y-LSB
   * - u_q
     - 34, unsigned
     - power of Q's column 0, value / 2^28
   * - z
     - 16, unsigned
     - norm factor of Q's column 0, value / 2^15

Software reaches the working copy only through the shadow formats. A write
sets Q = q << 6 and R = r << 4 (a diagonal im is set to 0), and a read or a
copy returns sat10(round(Q, 6)) and sat12(round(R, 4)). These are
``to_shadow_q`` and ``to_shadow_r`` of the model.


Error and step
--------------

With s_j formed from d, each layer's error is exact in 2^-7 y-LSB and is then
narrowed to 2^-3 y-LSB:

  e_k = sat15(round((y_k << 7) - R[k][k] s_k - sum_{j>k} R[k][j] s_j, 4))

The diagonal uses only its real part. When ``STEP`` is 0 the error is forced to
0, so every rotation of the run is the identity and, with a non-negative
diagonal, the run leaves the factors unchanged. By the formulas below, a
negative diagonal entry that software loaded is made positive by the second sweep or the phase
rotation, which negate its row of R and its column of Q, so Q R stays as it
was.

In this section ``STEP`` stands for the step of the run, min(``STEP``, L(n)),
where n counts the copies into the shadow since the candidate's codeword began
and L is the step limit of *Specification*, section Tracker. ``mdet_tracker``
keeps the running copy count and a 32-entry table of it by codeword, and hands
the limited step to the engine, which samples it at the start edge.

The step size is mu = ``STEP`` / 2^24. For 256-QAM the stable bound of the
normalized loop is mu \|s\|^2 < 2, and \|s\|^2 reaches 1,800 for four streams
at 450 each, so ``STEP`` below about 18,000 is stable for every symbol vector
and about 49,000 on average symbols. Steps of 100 (a time constant of about
250 updates on average symbols) and below still move the factors, but an
increment below half an R LSB is lost to rounding.

The rotations depend only on the direction of the scaled error w = mu e, so
the engine rotates e itself and scales only its norm. That keeps the full 15
bits of e in the rotation angles whatever ``STEP`` is. The norm is
sqrt(u_0123) = root_0123 2^(1 - L_0123), and

  rho = sat16(round(STEP root_0123, 15 + L_0123))

which is mu \|e\| in 2^-11 y-LSB, four bits below the working R LSB.


Reciprocal square root
----------------------

For u > 0, the level is L = floor((32 - bitlength(u)) / 2), so that u 4^L lies
in [2^30, 2^32) (L = -1 shifts right by 2 for u of 33 or 34 bits). The
mantissa is V = sat16u(round(u 4^L, 16)). For u = 0 the level is 0 and the
rotation is the identity.

y_inv is a quadratic in the low ten bits f of V on one of 48 pieces chosen by
V[15:10]. Each piece stores A (23 bits), B (17 bits) and C (13 bits), fitted to
2^18 / sqrt(i + x) at the three Chebyshev nodes of the piece and rounded.

  h = B - round(C f, 10)

  y_inv = sat16u(round(A - round(h f, 10), 6))

Over all mantissas the error is at most 1.0 LSB of y_inv (1.5e-5 relative) and
its mean is below 2e-7 relative, with the sign changing within each piece.
The table is ``RSQRT_TABLE`` in the model and the case statement (with A + 32 in
place of A) in ``mdet_rsqrt``, and the unit testbench checks ``mdet_rsqrt`` against the model
for every mantissa. It replaces the Newton refinement named in *Specification*,
because each Newton step costs about five engine cycles on the serial chain
of the second sweep and the run would not fit in T. The result is about as
accurate as one Newton step on the same word widths.

The root of a power sum is root = sat15u(round(V y_inv, 16)).


Rotation coefficients
---------------------

A rotation with inputs a and b is G = (1/r) [conj(a) conj(b); -b a] with
r = sqrt(\|a\|^2 + \|b\|^2). Its coefficients are c = a / r and d = b / r. For
the second sweep and the phase they come from u = \|a\|^2 + \|b\|^2 as

  c = sat16(round(a y_inv, 17 - L)),  d = sat16(round(b y_inv, 17 - L))

per real and imaginary part. A pair with b = 0 and a real and non-negative
gives c = 16384 and d = 0 exactly for every 16-bit a, so a reduced pair is not
rotated. The unit check tests all 32,767 values.

The first sweep uses the exact power sums of the error, u_23 = \|e_2\|^2 +
\|e_3\|^2, u_123 = \|e_1\|^2 + u_23 and u_0123 = \|e_0\|^2 + u_123, with one
reciprocal square root each.

.. list-table:: First-sweep coefficients
   :header-rows: 1
   :widths: 16 42 42

   * - Rotation
     - c
     - d
   * - (2,3)
     - round(e_2 y_23, 17 - L_23)
     - round(e_3 y_23, 17 - L_23)
   * - (1,2)
     - round(e_1 y_123, 17 - L_123)
     - round(root_23 y_123, 16 + L_23 - L_123), real
   * - (0,1)
     - round(e_0 y_0123, 17 - L_0123)
     - round(root_123 y_0123, 16 + L_123 - L_0123), real

All saturate to 16 bits. The second input of rotations (1,2) and (0,1) is the
norm left by the rotation before, sqrt(u_23) and sqrt(u_123), so the three
rotations need no result of each other and run in parallel. A zero power sum
gives the identity rotation.


Applying a rotation
-------------------

Rows p, q = p + 1 of R, for each column j of the rotation:

  R[p][j] = conj(c) R[p][j] + conj(d) R[q][j]

  R[q][j] = -d R[p][j] + c R[q][j]

Columns p, q of Q, for each row i:

  Q[i][p] = c Q[i][p] + d Q[i][q]

  Q[i][q] = -conj(d) Q[i][p] + conj(c) Q[i][q]

Each output is the exact sum of its four real products, rounded by 14 and
saturated to 16 bits.

.. list-table:: Rotations of a run, in order
   :header-rows: 1
   :widths: 22 22 56

   * - Rotation
     - R columns
     - Notes
   * - first (2,3)
     - 2, 3
     - creates R[3][2]
   * - first (1,2)
     - 1 to 3
     - creates R[2][1]
   * - first (0,1)
     - 0 to 3
     - creates R[1][0]. Row 0 adds the rank-one term before its rounding
   * - second (0,1)
     - 1 to 3
     - a = R[0][0], b = R[1][0]. Column 0 becomes (r, 0) and R[1][0] becomes 0
   * - second (1,2)
     - 2, 3
     - a = R[1][1], b = R[2][1], column 1 likewise
   * - second (2,3)
     - 3
     - a = R[2][2], b = R[3][2], column 2 likewise
   * - norm step
     - none
     - column 0 of Q only, after first (0,1) and before second (0,1)'s Q rows
   * - phase
     - 3
     - a = R[3][3], b = 0

The rank-one term of row 0, column j, is rho conj(s_j) << 10, added to the two
sums of R[0][j] before the rounding by 14. In the second sweep the new
diagonal is r = sat16(round(Re(conj(c) a + conj(d) b), 14)) with im = 0. The
phase rotation sets R[3][3] = sat16(round(Re(conj(c) a), 14)) and
Q[i][3] = sat16(round(c Q[i][3], 14)).

Between the first sweep's (0,1) rotation and the second sweep's Q rows,
column 0 of Q takes one Newton step toward unit norm. Its power
u_q = sum \|Q[i][0]\|^2 (34 bits unsigned, in units of 2^-28) gives the norm
factor

  z = max(2^14, round(3 2^28 - u_q, 14))

(16 bits unsigned, in units of 2^-15), which is (3 - \|q\|^2) / 2 for the
column's norm \|q\|^2 = u_q / 2^28, held at 0.5 or more. Each entry becomes
Q[i][0] = sat16(round(z Q[i][0], 15)). When the error is zero (u_0123 = 0,
which includes ``STEP`` = 0) z is forced to 2^15, so Q is unchanged. R is not
scaled, because its row 0 already feeds the second sweep, so a run no longer
moves Q R by exactly mu Q e s^H. At that point column 0 is Q times the
direction of the error, which changes from run to run, so over many runs the
step corrects the inner products of Q as well as the norms (Known weaknesses,
Drift of Q). Without the floor the factor would fall below 0.5 for
\|q\|^2 above 2, reach zero at 3 and flip the column above it. Two example
values: \|q\|^2 = 1.01 gives z = 32,604 (0.995), and \|q\|^2 = 2.5 gives
the floor, 16,384.

A run therefore leaves R upper triangular with a real, non-negative
diagonal. Each term of r is a product of a component of a with its own rounded
multiple, so r cannot be negative.


Engine and schedule
-------------------

A run costs about 200 complex products, and the second sweep is a chain of
four reciprocal square roots, each waiting for the diagonal entry that the
rotation before produced. The engine therefore has two lanes, each computing
one output K0 X0 + K1 X1 + base per cycle (eight real products of 17 by 18
bits), a power unit for \|a\|^2 sums and a pipelined reciprocal square root. A
rotation element, one column of two R rows or one row of two Q columns, takes
both lanes for one cycle. The same lanes compute the error, the coefficients,
the roots and rho.

Each real product is an ``mdet_trk_multiplier``. The lane recodes its
coefficients K into radix-4 Booth digits in front of the operand register, and
the conjugate and negate options of a job only flip the signs of the digits, so
every product enters the sum with a plus sign. A multiplier leaves its product
as a sum row and a carry row modulo 2^38, and the lane adds all of them in one
carry-save tree with the base, the rounding constant and the rank-one term. The
power unit squares both parts of its operand in the same way.

.. list-table:: Pipelines, operands registered at edge n
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Stages
   * - Lane
     - Booth digits and data at n, products in carry-save form at n+1, the
       tree reduced to two rows and the low 19 bits added at n+2, the high
       bits added, shifted and saturated into the result register at n+3.
       The working copy is written at n+4
   * - Power unit
     - operand at n, squares in carry-save form at n+1, sum at n+2
   * - Reciprocal square root
     - mantissa and level at n, table with the curve and slope products at
       n+1, the value at the point at n+2, y stored at n+3

The products by the fraction in ``mdet_rsqrt`` are carry-save trees too. The
slope product (s - round(C f, 10)) f is formed as s f - round(C f, 10) f, which
gives the same value because the rounded curve term never exceeds the slope of
its piece. No stage of ``mdet_rsqrt`` ends on a carry-propagate adder: each
registers the upper bits of its carry-save pair and the carry out of the lower
bits, and the next stage starts by adding them. The table stage registers the
curve term round(C f, 10) so (bits 22 to 10 of C f + 512, which stays below
2^23) beside the slope product's pair. The point stage forms

  R = (A + 32) 2^10 + 1023 - (s f - round(C f, 10) f + 512)

in one carry-save sum modulo 2^34, with A + 32 taken from the table and the
slope pair entering inverted, so that R / 2^10 rounded down is
A + 32 - round(h f, 10); it registers bits 33 to 16 of the pair and the carry
out of bits 15 to 0, and y_inv is their sum saturated to 16 bits. The curve
table reads its own copy of the table address. This arrangement replaced one
whose table and point stages each ended on an adder and missed setup at SS by
48.6 and 41.7 ps after routing (route-2); the values are the same, and the
unit testbench's exhaustive run over every mantissa checks them. Every result of the engine comes from a register, so the coefficient
of a rotation reaches the next lane operand, and a diagonal entry the power
unit, without passing through an adder.

A fixed table indexed by the run cycle (``count`` = 1 at the first edge after
the start) issues the jobs. It is looked up one cycle ahead and registered.
The edges below are counted from the start edge s and run from the first job
issued to the last result written.

.. list-table:: Schedule of a run
   :header-rows: 1
   :widths: 20 80

   * - Edges
     - Work
   * - 1 to 10
     - error of rows 0 and 1 in two halves, rows 2 and 3 whole
   * - 6 to 18
     - power sums u_23, u_123, u_0123 and their reciprocal square roots
   * - 14 to 27
     - first-sweep coefficients, roots and rho
   * - 19 to 48
     - first-sweep rotations. Column 0 of rotation (0,1) is issued at edge 27,
       ahead of its turn, because the second sweep starts from R[0][0] and
       R[1][0]
   * - 31 to 68
     - second rotation (0,1): power sum, reciprocal square root,
       coefficients at edge 39, then column 1 first at edge 43, the R columns
       to edge 47 and the Q rows 0 to 3 at 61 to 64, in that order. Its
       coefficients stay in the fourth coefficient store
   * - 49 to 61
     - norm step of Q's column 0: the power unit takes Q[0][0] to Q[3][0]
       from the working copy at 49 to 52, one entry an edge with the previous
       sum as addend, z is stored at 55, and the entries are scaled at 56
       (rows 0 and 1) and 57 (rows 2 and 3), lane A taking the even rows and
       lane B the odd ones, and written at 60 and 61
   * - 47 to 74
     - second rotation (1,2): power sum at 47, coefficients at 54, column 2
       first at 58, the R columns to edge 60 and the Q rows 0 to 3 at 66,
       67, 68 and 70. Its coefficients go to the first store, which the
       first sweep's (2,3) rotation no longer needs
   * - 62 to 82
     - second rotation (2,3): power sum at 62, coefficients at 69, column 3
       first at 73, the Q rows 0 to 3 at 75 to 78
   * - 77 to 94
     - phase of R[3][3]: power sum at 77, coefficient at 84, then R[3][3] and
       column 3 of Q at 88 to 90

One link of the second sweep takes 15 cycles from the issue of a column pair
to the issue of the next rotation's first pair: 4 in the lane, 7 from the power
sum to a stored y, and 4 for the coefficients, whose results feed the next
pair straight from the lane's result register. The last working-copy write is
at edge s+94, and the run length is T = 94 (``RUN_CYCLES``), so T + 5 = 99
cycles from verdict to copy pending when the engine is idle.

Factor writes, ``LOAD`` and reads of the working copy are answered one edge
after ``fac_req``. ``STEP`` and the decisions are sampled at the start edge s,
and the slot's y is read by the error jobs up to edge s+2, before a new
candidate can arrive.


Slot and run start
------------------

The history registers its judgment of a verdict sampled at edge v one edge
later, so the tracker samples ``hist_cand_accept`` at edge v+2 and marks the
slot occupied there. The candidate follows with ``hist_cand_valid`` sampled at
edge v+5. A run starts at the first edge s >= v+5 at which the candidate is in
hand, the engine is idle, no copy is pending and ``TRACK_EN`` is 1, which is
the edge the block model uses. When s = v+5 the decisions come straight from
``hist_cand_d`` and
y is written into the slot at the same edge, so the engine reads y from the
slot from the first run cycle on. The slot frees at s.

.. list-table:: Slot events
   :header-rows: 1
   :widths: 40 60

   * - Event at edge L
     - Result
   * - ``fs_swap_sw`` sampled high, slot occupied or accept sampled at L
     - slot emptied, ``evt_slot_discard`` pulses once
   * - ``fs_swap_sw`` sampled high and a run starts at L
     - the run takes the candidate, nothing is discarded
   * - ``TRACK_EN`` 0, slot occupied or accept sampled at L
     - slot emptied, ``evt_slot_discard`` pulses once

A candidate whose slot was emptied still arrives from the history three edges
after its accept, and it is ignored. A discard clears the count of edges since
the accept, so only an accept that was taken into the slot can start a run.


Area and timing
---------------

The figures below come from the team's synthesis settings (ASAP7 LVT, RVT and
SLVT libraries at SS, flops LVT, no adder map, the speed script of ABC) run on
``mdet_tracker`` alone, and from OpenSTA at 888.9 ps with 27 ps of uncertainty
and ideal clocks, register to register, without wires and without the buffers
that placement adds. The unit target is a path of 750 ps, which leaves room
for wires, scan and 5% OCV.

.. list-table:: Cells by sub-module
   :header-rows: 1
   :widths: 50 25 25

   * - Instance
     - Cells
     - Share
   * - ``engine/lane_a``, ``engine/lane_b`` (``mdet_tracker_lane``), with
       eight multipliers each
     - 14,647 and 14,731
     - 56%
   * - ``mdet_tracker`` itself (working copy, copy and read rounding, slot)
     - 8,332
     - 16%
   * - ``engine`` itself (schedule, operand selection, stores)
     - 6,779
     - 13%
   * - ``engine/power`` (``mdet_tracker_power``), with two multipliers
     - 3,551
     - 7%
   * - ``engine/rsqrt`` (``mdet_rsqrt``)
     - 3,921
     - 8%
   * - Total, including 58 clock gates and 4,802 flops
     - 52,150
     -

The step limit (copy count, the table of counts by codeword, the verdict tag
and the limit) came after these figures. In a generic Yosys synthesis of
``mdet_tracker`` alone (``synth -flatten -nofsm``, no Liberty mapping) its
first form, which counted swaps, added 940 cells, from 56,010 to 56,950, of
which 197 are flops. The copy count with its 32-entry limit table has the same
flops. With the engine read as a black box (``read_slang
--blackboxed-module mdet_tracker_engine``, then the same ``synth``), the rest
of ``mdet_tracker`` comes to 7,767 cells against 7,747 with the swap count.

One ``mdet_trk_multiplier`` costs 1,076 cells, so the 18 multipliers are
19,368 cells, 37% of the tracker.

.. list-table:: Worst register-to-register path by stage
   :header-rows: 1
   :widths: 60 40

   * - Endpoint
     - Path
   * - Lane operand registers (job copies, operand selection, Booth recoding)
     - 767 ps
   * - Lane products (``mdet_trk_multiplier``)
     - 656 ps
   * - Lane rank-one product, base and rounding
     - 790 ps
   * - Lane tree and low half
     - 692 ps
   * - Lane result (high half, shift, saturation)
     - 713 ps
   * - Working copy
     - 674 ps
   * - Engine stores (errors, coefficients, roots, y)
     - 649 ps
   * - Power unit squares
     - 675 ps
   * - Power unit sum
     - 597 ps
   * - Reciprocal square root, normalization
     - 622 ps
   * - Reciprocal square root, table stage
     - 776 ps
   * - Reciprocal square root, slope stage
     - 832 ps
   * - Slot, run control and factor access
     - 371 ps

The worst path is 832 ps (slack +14 ps at 888.9 ps), inside the reciprocal
square root, where the product of the curve term by the fraction shares a
stage with its subtraction from the slope product. Every lane and power unit
stage is under 800 ps, but the tracker does not yet meet its unit target of
750 ps. The reciprocal square root cannot take another stage, because each of
the four links of the second sweep would grow by one cycle and the last write
would move past edge s+95. Much of the remaining delay in the lanes and the
engine is fanout of unbuffered flops (before the copies, one job register
drove 97 loads), which is why the jobs, the shift, rho and the fraction are
registered in several copies. Placement buffers these nets, so the figures
above are pessimistic for fanout and optimistic for wires.

For these figures we ran the flow's synthesis script with its top set to
``mdet_tracker`` and ``RTL_FILES`` set to ``rtl/mdet_clock_gate.sv`` and the
tracker's files in the order of ``design.json``, then OpenSTA on the netlist
with the clock above.

The retiming went in the steps below, each checked bit for bit against the
model by the unit testbench.

.. list-table:: Retiming steps
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cells
     - Worst path
   * - Lanes with eight ``*`` products, results combinational after the
       partial sums, T = 90
     - 64,653
     - 1,786 ps
   * - Products of the lanes and the power unit on ``mdet_trk_multiplier``,
       sign options in the Booth digits, one carry-save tree per output
     - 53,019
     - 1,575 ps
   * - Lane sum split into a low and a high half, schedule table registered,
       rsqrt products moved into the table stage
     - 52,242
     - 1,589 ps
   * - Lane result registered (four stages), schedule retimed, bypasses taken
       from the result register, T = 94, lane write ports only where the
       schedule writes, reads from the rounded copy fields
     - 52,349
     - 1,285 ps
   * - Shift in four copies per part, rsqrt products as carry-save trees
     - 52,479
     - 989 ps
   * - Copies of rho, the jobs, the rotation and the fraction, one-hot
       addend select
     - 52,150
     - 832 ps

The cell count is far above the budget of about 15,000 because the engine
still has 18 multipliers. A run needs about 640 real products for the
rotations and about 70 more for the error, the norms and the coefficients,
and after the error and the first-sweep coefficients only about 75 of the
94 cycles remain, so at least eight multipliers must be busy in every cycle.
We tried a smaller engine around a pair rotator on twelve multipliers with
the three-multiplication complex product, and a separate coefficient unit. It
was exact against the model, but the rotator alone was 20,565 cells, and a
second-sweep link took 16 to 18 cycles, which did not fit T. Narrower rotation
coefficients (12 or 13 bits) would bring the engine to about 15,000 cells, but
they change the numerics and need a coefficient normalization and a new float
check first.


Known weaknesses
----------------

**Delayed error.** The error uses the stored rotated vector, which the active
Q of its own time produced, while the update goes into a working copy that
later runs have moved. The step limit keeps the loop stable against this
delay, at the price of a settling time that grows with it (*Specification*,
Known limitations). It counts copies into the shadow modulo 32, so a window
with 32 or more copies between a candidate's boundary and its start wraps the
count and gives the run too large a step. Only an extreme decoder timing gets
there, as that section derives.

**Drift of Q.** Only column 0's norm step (Applying a rotation) works
against the drift, and nothing else re-orthonormalizes Q. The estimate below is
by reasoning only and leaves the step out. A rotation rounds its two coefficients and the eight Q entries
it writes, each to half a 2^-14 LSB. The coefficient rounding changes
\|c\|^2 + \|d\|^2 by about 2^-14 / sqrt(3) (3.5e-5) rms, and the entry
rounding changes each written column's squared norm by about as much. A column
takes part in about four rotations per run, so its squared norm, and likewise
the inner products, walk by about 1e-4 rms per run, or 1e-4 sqrt(N) after N
runs. At one run every 256 cycles with four multipliers (4.4 million runs a
second) that is one LSB of the active Q (2^-8) after about 1,500 runs
(0.34 ms), 1% after about 10,000 runs (2.3 ms) and 10% after about 10^6 runs
(0.23 s). A systematic part comes
on top. The phase rotation is nearly the identity in steady state, and its
cosine rounds to 1 while its sine does not, so each run adds about phi^2 to
the squared norm of column 3, where phi is the phase turned. At phi = 10^-3
that is another 1% after about 10,000 runs. The 6 guard bits on Q and 4 on R
keep these errors out of the shadow for roughly the first thousand runs.
On the model, the norm step holds the drift under one active LSB over
100,000 runs on a still channel (*Specification*, Known limitations, gives
the figures); software still reloads the factors as that section says.

**Small steps.** An R increment below half a working LSB (2^-8 y-LSB) is
rounded away, so with small ``STEP`` and small errors the loop stops moving
while the rotations still add their rounding noise.

**Saturation.** e saturates at 2048 y-LSB and every factor entry at 16 bits.
After a load of inconsistent factors the first runs may saturate, and the
rotations are then no longer exact in direction.
