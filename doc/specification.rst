Specification
=============

Malindi-MDET detects the four 256-QAM streams of one carrier of our 4x4
line-of-sight backhaul modem. Every fourth core cycle it takes one equalized
vector, rotates it by the conjugate transpose of Q, and detects the symbols
layer by layer through the upper triangular R, cancelling the interference of
the layers already decided. The decisions leave in the original stream order
with a 12-bit tag, 19 cycles after the vector came in. A history buffer keeps
the last 1,024 rotated vectors with their decisions. When the decoder reports
that a codeword passed, the tracker takes one vector of that codeword, forms
the scaled error and folds a rank-one update into its own copy of Q and R. The
result is copied to a shadow, which replaces the active factors at the next
codeword boundary.

The block is one flat ASAP7 macro (level and top module ``mdet``) at
1.125 GHz, with four ``fakeram_256x128`` SRAMs. The plan estimated 50,000
standard cells. The planned size is corrected to the measured one, about
102,000 cells (102,447 at the freeze of commit cfdd3e6, 102,057 at that of
a915b68, 101,512 at that of 011a2d8 and 102,707 at that of 1109eaa), and the
cause is the tracker, which takes 53,866 of them at cfdd3e6 against a budget
of about 15,000. Three
tracker designs were tried and none came near that budget (runs place-1,
place-2 and place-3: the first tracker, lanes on two-stage multipliers, and
registered lane results with a 94-cycle run).
What is seen at the ports and registers is specified in *Interface*, and the
tracker's numerics and cycle schedule in *Tracker algorithm*.

The block is built with four complex multipliers in the front end, so it
takes one vector per four cycles. That is 281.25 MBd per stream, or 9 Gb/s of
raw bits over four streams of 8 bits per symbol, which the requirements accept
for this build. The 8-multiplier schedule stays behind the parameter
``NUM_CMUL`` and takes one vector per two cycles (562.5 MBd, 18 Gb/s).


Units and pipeline
------------------

The datapath never stalls. Every stage advances on every core edge, and a
valid bit, the tag and a swap flag travel with each vector, so the latency is
a constant. We count edges from the edge n at which ``eq_valid`` is sampled
high. The vector is recorded in the history buffer at edge n+17 and loaded
into the output register at edge n+18, so the demapper samples it at edge
n+19. The requirements allow 26 cycles. The stages below use 19, which leaves
7 for stages that timing closure may add.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 38 22 22 10

   * - Unit
     - Module
     - Register edges
     - Cycles
   * - Input register, tag count, boundary detect
     - ``mdet_frontend``
     - n
     - 1
   * - Rotation by Q^H, up to layer 3's result
     - ``mdet_frontend``
     - n+1 to n+5
     - 5
   * - Layer 3, slice only
     - ``mdet_detect_layer``
     - n+6 to n+7
     - 2
   * - Layer 2, cancel and slice
     - ``mdet_detect_layer``
     - n+8 to n+10
     - 3
   * - Layer 1, cancel and slice
     - ``mdet_detect_layer``
     - n+11 to n+13
     - 3
   * - Layer 0, cancel and slice
     - ``mdet_detect_layer``
     - n+14 to n+16
     - 3
   * - Reorder and output register
     - ``mdet_reorder``
     - n+17 to n+18
     - 2
   * - Total
     -
     -
     - 19

The history buffer (``mdet_history`` with four ``mdet_sram``), the tracker
(``mdet_tracker``), the factor store (``mdet_factor_store``) and the register
bank (``mdet_regbank_fabric``, ``mdet_regbank_core``) sit off the latency path.

The front end works in layer order, so the chain can start on layer 3 while
the other layers are still being rotated. Each later layer sums the
cancellation terms of the earlier layers while the previous layer is still
slicing, so only the newest decision lies on its critical path. A stage added
for timing moves the output edge and the recording edge together, and this
section, the model and the testbench change with it.

Each decision fans out to every later layer and to the history buffer, and
each factor bit to the multipliers or the chain. The requirements allow 16
loads per decision or factor register after placement, counted through buffers
and inverters to the first logic input. The RTL therefore holds explicit
clones, each serving at most 15 functional loads because scan stitching adds
one. They carry a keep attribute so that synthesis does not merge them, and
equivalence treats them as cloned registers of the RTL.


Front end
---------

``NUM_CMUL`` sets the number of complex multipliers. Only 4 and 8 give a whole
schedule for the 16 complex products of a vector, and any other value stops
elaboration with an error. The block is built with 4 (``mdet`` defaults to
it), as the plan's sizing rule picks it over 8. The 8-multiplier schedule is
kept unchanged behind the parameter for a full-rate build.

With 4 multipliers, multiplier c serves input stream c for a slot of four
cycles. It forms the products of layer 3 in the first cycle of the slot, then
those of layers 2, 1 and 0, taking Q[c][k] through a 4:1 select. One adder
tree sums the four streams, so each layer's rotated value is registered one
edge after the one before. With 8 multipliers the slot is two cycles.
Multipliers c and c + 4 serve stream c, layers 3 and 2 are formed in the first
cycle and layers 1 and 0 in the second through a 2:1 select, and two adder
trees register the layers in pairs.

A vector sampled at edge n is accepted unless a vector was accepted at one of
the edges n-3 to n-1 (only n-1 with 8 multipliers). Otherwise it is dropped
with no tag and no output and counted in ``CNT_OVERRUN``. For example, with 4
multipliers a vector accepted at edge 100 drops a vector at edge 102, and the
next one is accepted at edge 104. The block therefore takes at most one vector
per four cycles, and the testbench's workload run drives exactly that rate.
It prints ``FIGURE vector_interval_cycles 4.00`` and ``FIGURE num_cmul 4``, and
the throughput goal, the measured interval times ``NUM_CMUL``, is 16 with either
build.

The table gives the edges after the vector's own edge n at which each layer's
rotated value y[k] is registered and at which the chain takes it. A
cancellation step is given by its two edges. It registers the constant part of
R[k][j] s[j] at the first and subtracts the decision term at the second. The
decisions of layers 3, 2 and 1 are registered at n+7, n+10 and n+13.

.. list-table:: Rotated values and the cancellation steps
   :header-rows: 1
   :widths: 10 14 14 31 31

   * - Layer
     - y at 4
     - y at 8
     - Taken at 4
     - Taken at 8
   * - 3
     - n+5
     - n+5
     - slicer n+6
     - slicer n+6
   * - 2
     - n+6
     - n+5
     - n+7/n+8
     - n+7/n+8
   * - 1
     - n+7
     - n+6
     - n+8/n+9, n+10/n+11
     - n+7/n+8, n+10/n+11
   * - 0
     - n+8
     - n+6
     - n+9/n+10, n+11/n+12, n+13/n+14
     - n+7/n+8, n+10/n+11, n+13/n+14

With 4 multipliers layers 1 and 0 get their rotated values late, so their
first steps move up to two edges later and catch up with the decisions by the
last step. The slice edges and the latency of 19 cycles are the same for both
builds. The moved steps rely on the wider spacing, because every register
holds its vector's value until the next vector loads it, at least four edges
later. Layer 0 subtracts the layer 3 decision of n+7 at n+10, for example,
before the next vector's decision replaces it at n+11 at the earliest. The
history record takes y of layers 3 and 2 at n+7, and y of layers 1 and 0 at
n+10 (n+8 with 8 multipliers).

The factor groups load at the same edges in both builds (see Factors). The
active Q loads at edge n+1 of the swapping vector, which reads it until n+5.
R[k][3] loads at n+6, R[k][2] at n+9 and R[0][1] at n+12. With 4 multipliers
each of these edges still falls after the previous vector's last read of the
group and no later than the swapping vector's first read, so every vector
uses factors of one generation.


Number formats
--------------

Every operation is bit-exact to the model. Values round half up and saturate,
and the formats are these:

.. list-table:: Formats
   :header-rows: 1
   :widths: 34 16 50

   * - Quantity
     - Bits
     - Value
   * - Input x, I and Q per stream
     - 8 signed
     - integer
   * - Q, active and shadow
     - 10 signed
     - q / 2^8 (1.0 is 256)
   * - Rotated vector y
     - 12 signed
     - half steps of x
   * - R, active and shadow
     - 12 signed
     - r / 2^3 steps of y. The diagonal is real.
   * - Thresholds
     - 16 signed
     - eighths of a y step, as R
   * - Decision index d
     - 4 unsigned
     - level 2d - 15
   * - Q, working copy
     - 16 signed
     - q / 2^14
   * - R, working copy
     - 16 signed
     - r / 2^7 steps of y

The rotation forms y[k] from column k of Q and the input streams x[i]::

    acc_re[k] = sum over i of ( Qre[i][k] * xre[i] + Qim[i][k] * xim[i] )
    acc_im[k] = sum over i of ( Qre[i][k] * xim[i] - Qim[i][k] * xre[i] )
    y[k]      = sat12( (acc + 64) >> 7 )           re and im separately

The sums are exact. Adding 64 and shifting right arithmetically rounds half
up, so an accumulator of -64 gives 0 and one of -65 gives -1, and the result
saturates to the range -2,048 to 2,047. With identity Q (256 on the diagonal)
a stream value of 3 gives y = (768 + 64) >> 7 = 6. While Q is orthonormal the
magnitude of y[k] is at most twice the norm of x, 2 x sqrt(8 x 128^2) = 724,
far inside the range, so only factors written far from orthonormal saturate.

Layer k then cancels the layers already decided and slices::

    s[j]    = (2 dI[j] - 15) + i (2 dQ[j] - 15)
    z[k]    = 8 y[k] - sum over j > k of R[k][j] s[j]
    T[k][m] = 2 m R[k][k]                           m = -7 .. 7
    dI[k]   = number of m with Re z[k] >= T[k][m]
    dQ[k]   = number of m with Im z[k] >= T[k][m]

The complex products are the usual ones (real part Rre sre - Rim sim, imaginary
part Rre sim + Rim sre). z is in eighths of a y step, the unit of R, so the
cancellation needs no rounding. The thresholds are computed when the shadow is
loaded and travel with the factors, never per vector. They fit 16 bits because
14 x 2,047 = 28,658. A value exactly on a threshold goes up. With identity R
(diagonal 8) the thresholds are 16m, so the y of 6 above gives z = 48 = T[k][3],
index 11 and level 7. The rule holds for any diagonal, so a zero or negative
diagonal written by software still gives defined decisions.


Layer order and reorder
-----------------------

Layers are detected from k = 3 down to 0, bottom row of R first. The columns
of Q and the rows of R are already in layer order, so the order matters only at
the output. ``ORDER`` holds four 2-bit fields, order[k] being the original
stream of layer k. Output stream n takes the decisions of the lowest layer k
with order[k] = n, and a stream that no layer names gets index 0 in I and Q.
For example ``ORDER`` = 0x4B (order[0] to order[3] = 3, 2, 0, 1) sends layer 3
to stream 1, layer 2 to stream 0, layer 1 to stream 2 and layer 0 to stream 3.
The reset value 0xE4 maps layer k to stream k.


Tags and codewords
------------------

The block numbers the vectors itself. The tag counts accepted vectors, starts
at 0 with the first vector after a core reset and wraps at 4,096. A codeword is
64 vectors, and its first vector, the boundary, is one whose tag satisfies
(tag - ``CW_PHASE``) mod 64 = 0. ``CW_PHASE`` lets the decoder frame codewords
at any offset. With ``CW_PHASE`` = 40 the boundaries fall at tags 40, 104, 168
and so on, and a verdict carrying any tag from 40 to 103 refers to the codeword
that starts at 40. Each vector is judged with the ``CW_PHASE`` in force when it
is accepted.


History buffer
--------------

The four SRAMs form one store of 1,024 entries of 128 bits. ``tag[9:8]``
selects the SRAM and ``tag[7:0]`` the row. An entry holds the rotated vector
and the decisions, both in layer order.

.. list-table:: History entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [127:116], [115:104]
     - y[0] re, y[0] im
   * - [103:92], [91:80]
     - y[1] re, y[1] im
   * - [79:68], [67:56]
     - y[2] re, y[2] im
   * - [55:44], [43:32]
     - y[3] re, y[3] im
   * - [31:28], [27:24]
     - dI[0], dQ[0]
   * - [23:20], [19:16]
     - dI[1], dQ[1]
   * - [15:12], [11:8]
     - dI[2], dQ[2]
   * - [7:4], [3:0]
     - dI[3], dQ[3]

A vector accepted at edge n is recorded at edge n+17, the edge after its last
layer is decided. From that edge it counts for the verdict rules, both as the
newest recorded tag and in the count of vectors recorded since the core reset.
The SRAM write follows at edge n+18.

When a verdict sampled at edge v is accepted, the candidate's entry is read at
edge v+2. A write that falls on that edge moves one edge later. The read data
are registered next to the macro at v+3 and reach the tracker's slot at edge
v+4. Vectors are accepted at least two edges apart, so the writes are too, and
a moved write never meets the next one. Reads are at least five edges apart,
because the slot stays occupied from the verdict until its run starts. One
write and one read therefore fit every two-cycle slot, whatever the input phase
and however it shifts after a gap. An SRAM that neither writes nor reads keeps
``ce_in`` low.

A candidate is never overwritten before its read. A verdict is accepted only
if its candidate is less than 1,016 vectors older than the newest recorded
vector, and at most one more entry is written before the read at v+2. The
newest written entry is then still eight tags short of the one that would
overwrite the candidate.


Verdicts
--------

A verdict carries the tag of any vector of its codeword, a pass bit and a valid
bit. The block finds the codeword's first vector from the tag and ``CW_PHASE``,
and on a pass the candidate is the vector ``TRACK_INDEX`` (reset 63) places
after it. A verdict sampled at edge v is judged on the state after edge v-1, by
the first of these rules that applies:

1. Warm-up. Until 1,024 vectors have been recorded since the core reset, every
   verdict is late. The tags restart at a reset while the decoder may still
   answer for codewords from before it, and such a verdict would otherwise pick
   a new vector with the same tag.
2. A failed codeword is counted and ignored.
3. With tracking disabled the verdict is dropped.
4. A codeword not yet completely recorded is early.
5. A candidate 1,016 or more vectors older than the newest recorded vector is
   late.
6. Load guard. After a swap that carried factors loaded by software, a verdict
   for a codeword that started before the swap vector is late, until the 1,023
   vectors after the swap vector have been recorded.
7. If the slot already holds a candidate, the verdict is dropped.
8. Otherwise the verdict is accepted and the candidate is read.

*Interface*, section Verdict input, gives the exact conditions and the
counters.

The age limit leaves 8 of the 1,024 entries as margin around the read. A
codeword's candidate is at most 63 vectors older than its last vector, so a
verdict is never late by rule 5 while the newest recorded vector is at most
1,024 - 8 - 64 = 952 vectors past the codeword's last vector. That is the
decoder's deadline, for any ``TRACK_INDEX``. At full rate it is 3,808 core
cycles (3.39 us) after the codeword's last decision leaves the block with four
multipliers, and 1,904 cycles (1.69 us) with eight. On the
other side, a decoder that answers after it has seen the last decision is
never early, because the last vector is recorded two edges before its decision
is sampled.

Tags wrap at 4,096, so the deadline must hold. A verdict more than 2,047
vectors after its codeword's last vector is counted as early, and one more
than 4,095 vectors after it is taken for a newer codeword with the same tags.

The load guard ends with the recording of the vector 1,023 after the swap
vector. From then on every candidate from before the swap is at least 1,024
vectors old, so rule 5 rejects it and the guard is no longer needed.


Factors
-------

The factors are Q (16 complex entries), R (4 real diagonal entries and 6
complex entries above it), the thresholds derived from the diagonal, and the
layer order. They sit in flops in three copies.

.. list-table:: Factor copies
   :header-rows: 1
   :widths: 14 22 34 30

   * - Copy
     - Held in
     - Contents
     - Written by
   * - Working
     - ``mdet_tracker``
     - Q and R at 16 bits, order
     - runs of the tracker, and register writes while the tracker is not busy
   * - Shadow
     - ``mdet_factor_store``
     - Q at 10 bits, R at 12 bits, thresholds, Rr - Ri and Rr + Ri of the
       entries above the diagonal, order, software mark, with clones
     - the copy only
   * - Active
     - ``mdet_factor_store`` and the stages, with clones
     - as the shadow, split by the stage that reads each group, and the
       offset copies of R
     - a swap only

**Copy.** The copy moves the working copy into the shadow in one cycle,
rounding and saturating on the way, and computes the thresholds from the new
diagonal::

    Qs = sat10( (Qw + 32) >> 6 )
    Rs = sat12( (Rw + 8) >> 4 )

A register write sets Qw = value << 6 or Rw = value << 4, so factors written by
software pass through the copy unchanged, and a register read returns the
rounded value. The copy happens at an edge c when a copy is pending and
``COPY_ALLOWED`` (see Lock below) is 1 before c. A run leaves a copy pending when it completes,
and a write of 1 to ``LOAD`` leaves one pending from the write. After the copy
``SHADOW_FULL`` is 1. A copy may replace a shadow that is still waiting, so the
shadow always holds the latest working copy. A copy from ``LOAD`` marks the
shadow as loaded by software, and a copy from a run clears the mark. The
shadow holds the diagonal in seven clones, one for 2, 4 and 8 R[k][k] and one
for each of the two terms of 3, 5 and 7 R[k][k], from which the other
thresholds are shifted, to keep every bit within the load limit.

**Swap.** A boundary vector accepted at edge n swaps if ``SHADOW_FULL`` is 1
after edge n, so a copy at edge n still counts. The swapping vector and every
later vector use the new factors, and every earlier vector the old ones.
``SHADOW_FULL`` clears at edge n+1. The active copies are split by the stage
that reads them: Q at the front end, each R[k][j] at the stage of layer k that
multiplies it by s[j], each diagonal entry with its thresholds at layer k's
slicer, and the order at the reorder stage. Each group loads from the shadow
when the swapping vector's flag reaches its stage. Consecutive vectors read
the entries of one R row in overlapping cycles, so loading a whole row at once
would mix two generations in one vector. Loading each group with the flag
keeps every vector on one generation.

**Offset copies.** A cancellation step subtracts R[k][j] s[j] in two parts
(see Front end). With s[j] = (2 dI[j] - 15) + i (2 dQ[j] - 15), the part
that does not depend on the decision is 15 (Rr - Ri) in I and 15 (Rr + Ri) in
Q. Each active R[k][j] therefore has an offset copy that holds these two
values as 17-bit numbers, with the ones of the inverted decision rows already
added (30 in I, 60 in Q). The shadow registers Rr - Ri and Rr + Ri in the
cycle after the copy, together with the thresholds, and each offset copy loads
15 times them plus 30 or 60 with its R group. The shadow holds R above the
diagonal and these sums twice each, so that every bit feeds one adder term. A
core reset sets the offset copies to 30 and 60, the values for R[k][j] = 0. An
offset copy that held R itself would drive four terms of the sum from every
bit, and a shadow bit that fed the whole product would drive even more, both
far beyond the limit of 16 loads.

**Lock.** The shadow must not change until the last group has loaded, so
``COPY_ALLOWED`` is 0 at edges n+1 to n+20 after a swapping vector accepted at
edge n. The order loads for the reorder stage at n+17, which leaves three edges
to spare. Stages added to the pipeline lengthen the lock by the same number.

A core reset returns all three copies to the reset factors (Q identity with
256 on the diagonal, R identity with 8 on the diagonal, order 0xE4) and clears
``SHADOW_FULL`` and the software mark. Vectors ahead of the first swap after a
reset are detected with these factors.


Tracker
-------

The tracker reads the candidate's rotated vector y and decisions d, forms the
error of y against R times the decided symbols, scales it by ``STEP`` and folds
the rank-one update into the working copy with complex Givens rotations. Three
rotations bring the error onto the first unit vector, the rank-one term then
changes only the first row of R, three more restore the triangle, and a phase
correction keeps the diagonal real and positive. Between the two sweeps, one
Newton step on the norm of Q's first column keeps Q close to orthonormal. Each rotation acts on two rows
of R and the matching two columns of Q. The reciprocal square roots come from a
piecewise quadratic table with no iteration, and the engine follows a fixed
schedule, so every run takes the same number of cycles, T = 94. *Tracker
algorithm* gives the numerics and the schedule.

The error of a run is delayed. Its candidate was rotated by the active Q of
its own time, and every update made to the working copy since then has already
corrected part of the same error. The tracker therefore counts these updates
in flight, n, at the start of each run, and the run uses the step
min(``STEP``, L(n)) with the limits below. ``STEP`` is thus the step of a run
with no update in flight, and with n updates in flight the step times n + 1
stays at or below 2^15. A change of the limit between runs takes effect at the
next start edge, like a write of ``STEP``.

.. list-table:: Step limit L(n)
   :header-rows: 1
   :widths: 40 60

   * - Updates in flight n
     - L(n)
   * - 0
     - 65535, no limit
   * - 1 to 31
     - floor(2^15 / (n + 1)), for example 16384, 10922 and 8192 for 1 to 3,
       and 1024 for 31

The limit follows from the loop gain. On average 256-QAM symbols \|s\|^2 is
680 for four streams, so a step of 2^15 / (n + 1) gives a gain of
2^15 x 680 / 2^24 / (n + 1) = 1.33 / (n + 1). A first-order loop with n
updates in flight is stable below 2 sin(pi / (2 (2n + 1))) (Known
limitations), and the limit stays under that for every n from 1 to 31, for
example 0.66 against 1.0 at n = 1, 0.44 against 0.62 at n = 2 and 0.042
against 0.050 at n = 31.

The count works on copies into the shadow. Every copy, from a run or from
``LOAD``, adds one to a running count modulo 32, and every accepted boundary
vector writes that count into a 32-entry table at its codeword number, bits 10
to 6 of (tag - ``CW_PHASE``). The entry of a boundary vector accepted at edge
b includes a copy at edge b, which that vector swaps in, and not a copy at
edge b+1, which waits for the next boundary. Every copy counted in the entry is
therefore in the factors that detected the codeword. When the slot takes an
accept, it keeps the codeword number of the verdict's tag. At the start edge n
is the running count less the table entry of that codeword, modulo 32. The
start rule below makes n exactly the number of updates that the working copy
holds and the candidate's factors did not, whether they have been swapped in,
still wait in the shadow or shared one
swap. A candidate is at most 1,015 vectors old when accepted, so its entry has
not been overwritten by the time its run starts. A core reset clears the count
and the table.

For example, with boundaries every 256 edges and each verdict at 200 edges
after a boundary, a run's result misses the boundary after its verdict and
still waits in the shadow when the next run starts. A candidate whose codeword
is followed by four more boundaries before its run starts then has five updates
in flight, four swapped in and one waiting, and the run uses at most
L(5) = 5461.

At full rate with every codeword passing there is one copy per codeword, so n
is about the decoder delay in codewords, one more when the previous result
still waits in the shadow at the start. For a 2 degree phase step and a
decoder delay of 15 codewords, the loop settles in 69 to 100 codewords (16 to
23 us at one vector per four cycles) for ``STEP`` 2000, 8000 and 20000, with
an overshoot of at most 11% (Known limitations).

The slot holds one waiting candidate, and its data arrive at edge v+4 after
the verdict. A run starts at the first edge s of at least v+5 at which the
candidate has arrived (at s-1 or before), the engine is idle and no copy is
pending (the previous copy happened at s-1 or before), and ``TRACK_EN`` is 1.
The slot frees at s. The run puts its result in the working copy with a copy
pending from edge s+T, and
the copy happens at the first edge c of at least s+T+1 with ``COPY_ALLOWED``.
The engine is idle after c, and ``CNT_APPLIED`` counts the copy. T + 5 is at
most 100.

At full rate with every codeword passing, verdicts come every 256 cycles
with four multipliers and every 128 with eight. The eight-multiplier case is
the tighter one. A
read, run and copy take at least 100 cycles from the verdict (v+5+T+1), and a
swap lock can hold the copy back by up to 20 more, which is 120. Each update
therefore reaches the shadow before the next boundary, and every boundary after
the first update carries a swap. With a 26-cycle pipeline the lock grows by 7
and the sum is 127, so T = 94 holds for the whole latency budget. When verdicts bunch, the slot
holds one candidate while the engine works on another, and a verdict that
finds the slot full is dropped and counted.

Clearing ``TRACK_EN`` stops new runs. A candidate that has not started its run
is discarded and counted as dropped, and a run in progress finishes and
copies. A swap that carries a software load discards a waiting candidate in
the same way, so that a vector detected with the old factors does not update
the new ones (*Interface*, section Requests that meet, gives the exact edges).


Clocks and register access
--------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 30 44

   * - Clock
     - Port
     - Frequency
     - Domain
   * - Core
     - ``clk``
     - 1.125 GHz (888.9 ps)
     - datapath, history, tracker, factors, core registers
   * - Fabric
     - ``hclk``
     - 400 MHz (2.5 ns), asynchronous to ``clk``
     - AHB-Lite slave, ``ID``, ``HSTATUS``

Every register that the core uses lives in the core domain. The AHB-Lite slave
holds only ``ID`` and ``HSTATUS`` and reaches the core registers through a
four-phase request and acknowledge handshake, two flops deep each way. It
places address, data and direction in held registers, keeps ``hreadyout`` low
until the acknowledge returns, and raises a new request only while it sees the
acknowledge low. After its reset the core acts only on a request that it has
first seen low, so a request left high across a reset of either side is never
performed twice.

The core reports its reset to the fabric with a flag that it holds until the
fabric has acknowledged it, in the same four-phase way. While the fabric sees
the flag it answers every core-register access with ERROR, including one that
is already waiting, and sets ``HSTATUS.CORE_RESET``.

The signals that cross are the request, the acknowledge, the reset flag and
its acknowledgment, each through a two-flop synchronizer (``mdet_sync``), and
the held address, data and direction and the core's read data and error bit,
which stay stable whenever the other side samples them.


Resets
------

Both resets are active low and every register reset is synchronous, so no flop
has an asynchronous reset and every flop can be a scan flop.

``rst_n`` comes from the modem's reset controller with no relation to ``clk``.
It passes a two-flop synchronizer and two pipeline flops in
``mdet_reset_sync``, which drive ``core_rst``. With e1 the first ``clk`` edge
that samples ``rst_n`` low and e2 the first that samples it high again, the
core logic is reset at edges e1+4 to e2+3 and accepts vectors and verdicts from
edge e2+4. The reset controller holds ``rst_n`` low for at least four ``hclk``
periods, so that the fabric sees the core's reset flag before the core leaves
reset and an access around the reset is either refused or performed before it.
A shorter pulse still resets the core completely, because a single reset edge
clears every core register.

``hresetn`` is used directly as the fabric's synchronous reset, because
AHB-Lite systems release it synchronously to ``hclk``, and it is timed like the
other AHB inputs. A master may start a transfer with its address phase sampled
at the first ``hclk`` edge that samples ``hresetn`` high. The acknowledge
synchronizer and the held address, data and direction registers are not reset,
and after ``hresetn`` rises the slave waits five
``hclk`` cycles and for the acknowledge low before it raises a request. A core
access cut short by the reset is then performed once with its original address
and data, or not at all, and is never corrupted.

A core reset alone empties the pipeline, restarts the tags at 0, stops the
tracker, returns the factors, the configuration and the counters to their reset
values and restarts the warm-up. The SRAM contents stay but count as absent. A
fabric reset alone leaves the core's configuration and traffic untouched.
*Interface*, section Resets, gives what each looks like at the ports.


Clock gating
------------

Clock gates sit behind the wrapper ``mdet_clock_gate`` (``ICGx1_ASAP7_75t_R``).
They enable the shadow only at a copy (its thresholds and offset sums one
edge later), each active group only when the swap
flag reaches it, the tracker's registers only while they change, and the
pipeline registers only in slots that carry a vector. Valid bits, tags and
control run on the free clock. Every gate's enable includes its domain's reset,
because a gated register would otherwise miss its synchronous reset when
nothing else enables it. A core reset with no traffic would then keep the old
factors. The test enable is ``scan_en``, so every flop shifts in scan mode.


Floorplan
---------

The outline is derived from the synthesized netlist at 54% starting
utilization of standard cells and SRAMs together, and it is fixed at RTL
freeze. The plan's estimate (50,000 cells at about 0.11 um2, a core of about
187 um by 117 um) is replaced by the netlist of the second freeze (commit
1109eaa):

.. list-table:: Core area at RTL freeze
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Area (um2)
     - Basis
   * - Standard cells
     - 14,793
     - 102,707 cells, 11,604 of them flops, each flop at its ``SDFHx1`` size
   * - SRAMs
     - 5,618
     - 4 x 16.72 x 84 um
   * - Total
     - 20,411
     -
   * - Core at 54%
     - 37,829
     - rounded up to the placement grid: 245.808 x 153.900 um

At 1.6:1 with the long edge north the core is 245.808 um by 153.900 um (570
rows of 0.27 um), inside a 2.16 um ring, so the die is 250.128 um by
158.220 um. These figures are written into ``flow/floorplan.tcl`` as fixed
values, so a later netlist does not move the outline. The tracker takes 53% of
the cells, the factor store 13% and the front end 11%.

The SRAMs stand upright (16.72 um wide, 84 um tall) along the south edge in the
east two thirds, flush with the core edge. All their signal pins lie on one
long edge with the control pins at its north end, so they form two mirrored
pairs, MY on the west and R0 on the east, whose pin edges face a shared channel
of about 18 um. The two pairs take 2 x (2 x 16.72 + 18) = 102.9 um of the
167 um east two thirds, which leaves room for halos and a gap between the pairs.
Each channel is 14 um wide between the 2 um halos and holds the history
control and the registers next to the macros. Above the SRAMs a strip of about
31 um runs along the north edge. The SRAMs block M1 to M4 only, so north-south
wiring crosses them on M5 and M7. Placement blockages keep logic out of the
halos, and partial blockages limit the density at the channel mouths.

The three wide interfaces sit on the north edge on M5, in the order of the
receive channel from west to east: ``eq_data[63]`` to ``eq_data[0]``,
``eq_valid``, ``dec_data[31]`` to ``dec_data[0]``, ``dec_valid``,
``dec_tag[11]`` to ``dec_tag[0]``, ``vd_tag[11]`` to ``vd_tag[0]``,
``vd_pass``, ``vd_valid``. That is 124 pins, one every 1.968 or 2.016 um. The
equalizer and the demapper abut this edge in the same order. The west edge
carries on M4,
from north to south, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``, ``clk``,
``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``scan_in``, ``scan_out``, each
bus MSB first. That is 125 pins, one every 1.200 or 1.248 um. The supply pins
are the M9 straps.

.. list-table:: Unit placement
   :header-rows: 1
   :widths: 34 66

   * - Unit
     - Placement
   * - Front end and active Q
     - north-west, under the equalizer pins
   * - Detect chain with its active R and reorder
     - along the north strip above the SRAMs, west to east under the decision
       pins
   * - Verdict handling
     - north-east, under the tag and verdict pins
   * - History control, registers next to the SRAMs
     - in the two channels
   * - Tracker and shadow
     - south-west, beside the west SRAM pair
   * - Register bank and synchronizers
     - west edge, middle, by the AHB-Lite pins

Vectors enter at the north-west and flow east through the chain to the
decision pins. Records drop south into the SRAMs, candidates go west to the
tracker, and factors go north from the shadow to the active copies.


Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails along the rows, M5 (vertical) and M6 (horizontal) straps over the whole
core including the SRAMs, whose M4 supply stripes join the M5 straps, and M8
(horizontal) and M9 (vertical) straps. The M9 shapes are the block's supply
pins. M6 and M8 run the same way and never cross, so sparse vertical M7 straps
at a wide pitch join them, which leaves most M7 tracks to signals. Without
them the M9 pins would feed nothing. The strap pitches are set in the grid
script, and CI checks both nets at the floorplan.

The static IR drop limit is 3% per rail (19 mV at 0.63 V) inside the macro,
from the M9 pins to the cells, with each SRAM counted at 3 mW. The drop in the
modem's grid up to those pins is the parent's share, since the two add.


Timing constraints
------------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 58 30

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 888.9 ps and ``hclk`` 2.5 ns, asynchronous
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``hclk`` at 4.0 ns from the tester, timed separately
     - none

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock in every
mode. Cells and nets carry 5% OCV derates, and the SRAMs 10%, because their
Liberty has one typical view. Every port is driven by ``BUFx4_ASAP7_75t_R`` and
every output carries 5 fF. Budgets count from the mean clock arrival at the
registers, inputs go straight to flops and outputs come straight from flops.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - External delay
     - Left inside the block after uncertainty
   * - ``eq_data``, ``eq_valid``
     - 400 ps in
     - 462 ps to the first flop
   * - ``vd_tag``, ``vd_pass``, ``vd_valid``
     - 445 ps in
     - 417 ps to the first flop
   * - ``dec_data``, ``dec_valid``, ``dec_tag``
     - 355 ps out
     - 507 ps from the clock to the pin
   * - AHB-Lite inputs and ``hresetn``
     - 1.25 ns in
     - 1.22 ns
   * - AHB-Lite outputs
     - 1.25 ns out
     - 1.22 ns

In ``shift`` every port has 1.0 ns in and out. ``scan_en`` is timed there
against ``clk`` like the other tester inputs, from the port to the SE pin of
every scan flop and the test enable of every clock gate, so that mode holds
no constant on it. The flops' timing checks on D and SI do not depend on SE,
and the timer passes the clock through a clock gate whatever its enables, so
the shift paths are timed without one. The verdict inputs come from the far
neighbor and have the least room in ``func``, which is why verdict handling
sits under their pins.

Crossings between ``clk`` and ``hclk`` carry ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``.
One core period is enough because the held data settle before the qualifying
handshake has passed two synchronizer flops on either side. ``rst_n`` enters
its synchronizer as an asynchronous input. There are no multicycle paths in
the datapath, and every exception has a written reason in the constraints.

The SRAM clock pins hang on the register tree, each through a clock buffer of
its own beside the pin, and arrive about 60 ps early at SS. The
SRAM inputs need 50 ps of hold plus the 8 ps of uncertainty, and the early
clock covers both. The read path (218 ps from the clock, 240 ps with the derate) gains
the same 60 ps and has about 680 ps to the register next to the macro. These
SRAM figures rest on a typical-only model and are estimates.

The core clock enters on the west edge. Its tree uses LVT buffers, with clock
wire estimates on M5 and a double-spacing rule on the trunk. The plan also asks
for double width there, but ASAP7's width tables on M4 to M7 allow only the
minimum width and then five times it, and double-width trunk wires left Rect
Only markers after detailed routing, so the trunk keeps the minimum width.
After the tree, delay buffers bring the registers behind each clock gate and
on each ungated leaf net within 12 ps of the 90th percentile of the register
arrivals at SS (``flow/clock_balance.tcl``).
Flops and clock buffers are LVT. SLVT serves critical paths and stays at most
35% of the cells, and RVT serves recovery.


Scan
----

Scan replaces every flop with ``SDFHx*`` and stitches 16 chains in the core
domain and one in the fabric domain, by location after global placement.
``scan_in[15:0]`` and ``scan_out[15:0]`` serve the core chains and bit 16 the
fabric chain. Chains stay within one clock domain, and the two stages of each
synchronizer are stitched consecutively. With about 10,000 flops a core chain
holds about 600 and a load takes about 2.4 us at 250 MHz. In the RTL
``scan_in`` is unused and ``scan_out`` is tied to 0. A scan shift simulation
checks every chain.


Estimates and fixed figures
---------------------------

Release 1.0 is declared at commit cb06e55: the RTL of the third freeze
(011a2d8) and the flow with the clock slew repair after the ECO (8365e75).
``make signoff`` on a checkout of cb06e55 gave SIGNOFF PASS for ``mdet``, as
did ``signoff run signoff/mdet.toml --release`` on the same database (run
route-5). The stages up to the ECO were built from an empty folder at
de792f3 (route-4) from inputs that have not changed since. Release 1.0 does
not have the norm step on Q's column 0, so the tracking loop's drift of Q is
open in it, and so is the cell count.

RTL freeze is declared again at commit cfdd3e6, the fifth freeze. Its
changes are the ``HSTATUS`` read value and ``BUSY`` and ``SWAP_LOCK`` at the
first edge of a swap lock (design review F1 to F3). The outline stays as
fixed at the second freeze, and the netlist of route-9 (102,447 cells) fills
it to 53.8% at the floorplan. Route-9 builds cfdd3e6 from an empty folder,
and ``make signoff`` on a checkout of 23759af gave SIGNOFF PASS for
``mdet`` on it.
The fourth freeze, commit a915b68, added the norm step on Q's column 0, for
the reason that ``scripts/tracking_loop.py`` failed on the drift of Q
(design review S2), and is the RTL of runs route-6 to route-8. The third freeze, commit 011a2d8, is the RTL of runs
route-3 to route-5 and of release 1.0. The first freeze (commit 50e1371, the RTL of place-6 to route-1) held
the block at eight multipliers, and the second (commit 1109eaa, route-2) had
the four multipliers. Each change since names its reason in its commit
message: the sizing rule, the fanout report, the tracking-loop study and the
RTL comparison of route-1, then after route-2 the history unit's two-entry
arrays as packed vectors (2cdb244, the RTL comparison), the step limit
counted from the copies in flight (82cd21b, design review T1 and T2) and the
reciprocal square root on carry-save stages (011a2d8, design review C8). From
now on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message. The outline was not derived again at
the third freeze: it stays as fixed at the second, and the netlist of
route-4 fills it to 53.6% at the floorplan. The second freeze fixed the
outline that the 54% starting utilization gave:

.. list-table:: Outline fixed at RTL freeze
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Value
     - Basis
   * - Die
     - 250.128 x 158.220 um, 39,575.3 um2
     - core plus a 2.16 um ring, inside the first freeze's 41,015.3 um2
   * - Core
     - 245.808 x 153.900 um, 37,829.9 um2
     - 20,411 um2 of cells and SRAMs at 54%, on the placement grid

The figures below remain estimates.

.. list-table:: Open figures
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - Rests on
     - Replaced by
   * - SRAM timing and its margins
     - typical-only Liberty
     - nothing, they stay estimates
   * - Drift of Q
     - ``scripts/tracking_loop.py`` on the model (Known limitations)
     - a bench run long enough to show it in the RTL

The latency (19 cycles), the throughput, the formats, the verdict rules, the
swap edges and the reset edges are fixed by this document.


Known limitations
-----------------

**Delayed error.** The tracker forms its error from a stored rotated vector,
which the active Q of its time rotated, while the update goes into a working
copy that has moved on by the updates made since. For a delay of D updates,
the usual analysis of a delayed first-order loop bounds the stable gain by
2 sin(pi / (2 (2D + 1))) against 2 without delay, which is about 0.1 at D = 15.
The step limit of the Tracker section keeps the gain on average symbols
under that bound for every count of updates in flight up to 31, so a long
delay lengthens the settling time instead of making the loop oscillate.
``STEP`` itself must still meet the bound of the undelayed loop (*Tracker
algorithm*, Error and step). The history content stays as the requirements fix
it.

The count of updates in flight is kept modulo 32. Between a candidate's
boundary and its start, verdicts can still be accepted for codewords that end
from about 1,020 vectors before the boundary to about 1,015 after it, which is
about 32 codewords, and up to two runs accepted before the boundary may copy
after it. If the oldest of these codewords are answered at their deadline and
the newest at once, 32 or more copies can fall into one window. The count then
wraps and the run gets too large a step. These figures come from reasoning
only, and no run checks how close a real decoder comes to the wrap.

**Drift of Q.** The rotations round every working entry, so Q slowly loses its
orthonormality. The 6 guard bits on Q and 4 on R, with rounding only at the
copy, slow this down, and the norm step on column 0 described below holds it
back. Leaving that step out, if each rotation adds an unbiased rounding error
of up to half a working LSB, the departure of Q^H Q from identity grows as a
random walk. It reaches one LSB of the active Q (2^-8) after about 3,500
updates (0.8 ms at full rate with four multipliers), and 1% after about
23,000 (5.2 ms). *Tracker algorithm* (Known weaknesses) makes a coarser
estimate from the rotation count and reaches these figures sooner. A bias in the reciprocal square root would grow
linearly and much faster, so it must round without bias. There is no
re-orthonormalization beyond that step. Software reloads the factors when the
counters or the link quality call for it, at an interval set from the study.

The tracker corrects the norm of Q's column 0 in every run
(``NORM_CORRECTION`` in ``model/tracker.py``), and *Tracker algorithm*
(Applying a rotation) gives its numerics and schedule. The model shows where
the drift comes from. Each rotation applies one rounded
coefficient pair to both of its columns, so the rounding of c and d and the
reciprocal square root's error scale those columns without tilting them, and
on a still channel these scale errors repeat every run instead of averaging
out. The rounding of every Q entry to 2^-14 adds a random walk to the inner
products on top. The correction takes one Newton step toward unit norm on
column 0 of Q right after the first sweep's (0,1) rotation, and *Tracker
algorithm* (Applying a rotation) gives its numerics. At that point column 0
is Q times the error's direction, which changes from run to run, so the step
reaches the inner products as well as the norms. A step on each column at
the end of the run would not, because on a still channel the final frame
never moves. On the model, the script below gives 4.2e-4 after 10,000 runs
and 5.4e-4 after 100,000 with the step, against 2.2e-2 and 1.32e-1 with
``--no-norm-correction``, and the loop at 15 codewords converges at every
``STEP`` (table below). The step adds no cycle, because the power sum, the
factor and the scaling use the power unit and the two lanes in cycles where
they were idle, and the Q rows of two second-sweep rotations moved later
within T = 94. Synthesis of commit a915b68 (route-6) counts 102,057 cells,
545 more than the 101,512 of commit 011a2d8, with the tracker at 53,601
against 53,081.

``scripts/tracking_loop.py`` measures both on the model's numerics, with one
update per codeword, the step limit and a channel phase step of 2 degrees. It
judges the loop at the decoder delay of 15 codewords and reports delays of 1,
2 and 4 codewords without judging them. On commit a915b68 the loop passes at
15 codewords and the working Q stays under one active LSB, so the script
passes (TRACKING LOOP PASS, about two minutes). The figures are the model's.
The tracker unit testbench holds the RTL bit-exact to the model on its
cases, which are far shorter than 100,000 runs. Its loop has exactly one
update per codeword, so a result never waits in the shadow at a start there.
The bench run tracking has such runs, with five updates in flight where four
have been swapped in.

.. list-table:: Tracking loop after a 2 degree phase step (python3 scripts/tracking_loop.py, model with the norm step)
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - ``STEP``
     - Decoder delay (codewords)
     - Rise (codewords)
     - Overshoot
     - Result
   * - 2000
     - 1
     - 95
     - 0.03
     - converges
   * - 2000
     - 2
     - 94
     - 0.07
     - converges
   * - 2000
     - 4
     - 132
     - 0.03
     - converges
   * - 2000
     - 15
     - 98
     - 0.06
     - converges
   * - 8000
     - 1
     - 26
     - 0.07
     - converges
   * - 8000
     - 2
     - 26
     - 0.07
     - converges
   * - 8000
     - 4
     - 22
     - 0.10
     - converges
   * - 8000
     - 15
     - 100
     - 0.07
     - converges
   * - 20000
     - 1
     - 23
     - 0.14
     - oscillates, 4 crossings
   * - 20000
     - 2
     - 15
     - 0.09
     - does not settle, final error 0.22 degrees
   * - 20000
     - 4
     - 21
     - 0.13
     - converges
   * - 20000
     - 15
     - 69
     - 0.11
     - converges

A result is "does not settle" when the error, averaged over 8 codewords, still
leaves the tolerance band in the last 100 codewords, and "oscillates" from
three crossings of that band on. The script derives the band from the phase
step and the noise before it, and it is 0.20 degrees in every row above. At a
delay of one codeword ``STEP`` 20000 runs at L(1) = 16384. At 15 codewords
both 8000 and 20000 run at L(15) or L(16) once the first codewords have
passed, so their rows differ only through the larger steps of those first
codewords and the noise. Rise is the first codeword after the step at which
the 8-codeword average comes within 10% of the step, and overshoot is the
largest excess of that average over the step, as a share of the step.

The limit table before this one allowed 2^15 / n (16384 at n = 2). With it,
``STEP`` 16000 oscillated at a delay of 2 codewords (overshoot 0.24, 9
crossings), and with L(2) = 10922 the same case has an overshoot of 0.10 and
no crossing but does not settle (final error 0.24 degrees). Both come from
``python3 scripts/tracking_loop.py --steps 16000 --delay 2 --runs 100``, the
first with the model and script of commit 6a7b3f9. Without any step limit,
``STEP`` 8000 oscillated at a delay of 15 codewords (overshoot 0.92, 37
codewords failed) and 20000 diverged (every codeword failed).

On a still channel at ``STEP`` 2000, ``python3 scripts/tracking_loop.py``
gives these figures on the model at commit a915b68. The largest entry of
Q^H Q - I in the working copy is 2.2e-3 after the load (the load's own
rounding), 2.6e-4 after 1,000 runs, 4.2e-4 after 10,000 and 5.4e-4 after
100,000, against one LSB of the active Q (3.9e-3). The active Q, rounded to
10 bits, stays between 3.5e-3 and 4.0e-3. With ``--no-norm-correction`` the
working copy's figure grows to 1.2e-2 after
1,000 runs, 2.2e-2 after 10,000 and 1.32e-1 after 100,000, faster than the
random-walk estimate above, so the rounding is not free of bias. At full rate
1,000 runs take 0.23 ms with four multipliers (one run every 256 cycles).

**Loading with tracking on.** A load is protected only when tracking stays
disabled until its swap. If software enables tracking earlier, a run may
finish before the swap and its copy replaces the loaded shadow, and that swap
then carries no load guard. *Interface*, section Loading factors, gives the
sequence that avoids this.
