Interface
=========

Malindi-MDET has three streaming interfaces on the core clock ``clk`` along its
north edge and an AHB-Lite slave on the fabric clock ``hclk`` on its west edge.
Equalized vectors come in on ``eq_data``, and their decisions leave on
``dec_data`` exactly 19 cycles later with a tag. The decoder returns one
verdict per codeword on ``vd_tag``, ``vd_pass`` and ``vd_valid``. Software sets
up the tracker, loads factors and reads status over AHB-Lite. This document is
the source of the testbench, and the design behind it is described in
*Specification*.

Edges are rising ``clk`` edges unless ``hclk`` is named. An input is sampled at
an edge. An output is loaded at an edge and sampled by the receiver at the
next. An event sampled at edge e is judged on the state after edge e-1.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 15 7 7 8 17 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget in func
     - Description
   * - ``clk``
     - in
     - 1
     -
     - 888.9 ps period
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - 2.5 ns period
     - fabric clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - 1.25 ns in
     - fabric reset, active low, synchronous
   * - ``eq_data``
     - in
     - 64
     - ``clk``
     - 400 ps in
     - equalized vector, four streams of 8-bit I and Q
   * - ``eq_valid``
     - in
     - 1
     - ``clk``
     - 400 ps in
     - ``eq_data`` carries a vector
   * - ``dec_data``
     - out
     - 32
     - ``clk``
     - 355 ps out
     - decisions, four streams of 4-bit I and Q indices
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - 355 ps out
     - ``dec_data`` and ``dec_tag`` carry a vector's decisions
   * - ``dec_tag``
     - out
     - 12
     - ``clk``
     - 355 ps out
     - tag of the vector
   * - ``vd_tag``
     - in
     - 12
     - ``clk``
     - 445 ps in
     - tag of any vector of the codeword
   * - ``vd_pass``
     - in
     - 1
     - ``clk``
     - 445 ps in
     - 1 when the codeword passed
   * - ``vd_valid``
     - in
     - 1
     - ``clk``
     - 445 ps in
     - a verdict is present
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - 1.25 ns in
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``
     - out
     -
     - ``hclk``
     - 1.25 ns out
     - AHB-Lite slave outputs
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 1.25 ns out
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - 1.0 ns in shift
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 17
     -
     - 1.0 ns in shift
     - chain inputs, bits 15 to 0 core, bit 16 fabric
   * - ``scan_out``
     - out
     - 17
     -
     - 1.0 ns in shift
     - chain outputs, as ``scan_in``

Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.
Inputs go straight to flops and outputs come straight from flops. In the RTL
``scan_in`` is unused and ``scan_out`` is 0, because the chains are stitched
after placement.

.. list-table:: Bit order of the vector ports
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Stream
     - ``eq_data`` I
     - ``eq_data`` Q
     - ``dec_data`` I index
     - ``dec_data`` Q index
   * - 0
     - [63:56]
     - [55:48]
     - [31:28]
     - [27:24]
   * - 1
     - [47:40]
     - [39:32]
     - [23:20]
     - [19:16]
   * - 2
     - [31:24]
     - [23:16]
     - [15:12]
     - [11:8]
   * - 3
     - [15:8]
     - [7:0]
     - [7:4]
     - [3:0]

``eq_data`` values are 8-bit two's complement. A decision index d from 0 to 15
stands for the level 2d - 15. Both ports are in the original stream order.


Equalizer input
---------------

The front end forms the 16 complex products of a vector on ``NUM_CMUL``
multipliers over one slot. ``NUM_CMUL`` is a parameter of ``mdet``, 4 in this
build and 8 for a full-rate grade, and no other value elaborates.

.. list-table:: Input rate
   :header-rows: 1
   :widths: 20 20 60

   * - ``NUM_CMUL``
     - Slot
     - Highest rate at ``eq_data``
   * - 4
     - 4 edges
     - one vector per four cycles (281.25 MBd per stream)
   * - 8
     - 2 edges
     - one vector per two cycles (562.5 MBd per stream)

A vector is accepted at edge n when ``eq_valid`` is sampled high at n, the core
is out of reset, and no vector was accepted in the slot before n, that is at
edges n-3 to n-1 with 4 multipliers or at edge n-1 with 8. Its tag is the
number of vectors accepted since the core reset, modulo 4,096, so the first
vector after a reset has tag 0. Vectors may come at any phase with gaps of any
length, and the latency is the same at both settings.

``eq_valid`` sampled high within the slot after an accepted vector is ignored.
That vector gets no tag and no output, and ``CNT_OVERRUN`` counts it. The slot
counts from the accepted vector only, so an ignored vector never delays the
next one. With 4 multipliers, for example, ``eq_valid`` held high accepts a
vector at every fourth edge and counts an overrun at each of the three edges
between, and vectors at edges 0, 3 and 4 give two accepted vectors (0 and 4)
and one overrun. ``eq_data`` is ignored while ``eq_valid`` is low.


Decision output
---------------

For a vector accepted at edge n, ``dec_valid`` is sampled high at edge n+19
together with its ``dec_data`` and ``dec_tag``. ``dec_valid`` is low at every
other edge, and ``dec_data`` and ``dec_tag`` have no defined value while it is
low. There is no backpressure. The decisions follow *Specification*, sections
Number formats and Layer order and reorder, bit-exact.

The testbench checks the latency on every vector and prints the measured
value as ``FIGURE latency_cycles`` on every run. The workload run drives one
vector per slot and also prints ``FIGURE vector_interval_cycles`` and
``FIGURE num_cmul``, which are 4.00 and 4 in this build. The testbench has a
``NUM_CMUL`` parameter of its own, which must match the design's, and at 8 it
reads its cases from ``tests/cases/cmul8``. ``make bench8`` sets both
parameters to 8 and runs the workload and swap runs there in Icarus.


Verdict input
-------------

A verdict is sampled at edge v when ``vd_valid`` is high there and the core is
out of reset. ``vd_tag`` and ``vd_pass`` are ignored while ``vd_valid`` is low.
Verdicts may come at any spacing.

A vector accepted at edge m is recorded from edge m+17. The state after edge
v-1 therefore holds the vectors accepted at edges up to v-18. From that state
and the verdict we form these values, all modulo 4,096::

    newest   = tag of the newest recorded vector
    cw_start = vd_tag - ((vd_tag - CW_PHASE) mod 64)
    cw_last  = cw_start + 63
    cand     = cw_start + TRACK_INDEX

The first of these rules that applies decides the outcome:

.. list-table:: Verdict rules
   :header-rows: 1
   :widths: 6 64 14 16

   * - Rule
     - Condition in the state after edge v-1
     - Outcome
     - Counter
   * - 1
     - fewer than 1,024 vectors recorded since the core reset
     - late
     - ``CNT_LATE``
   * - 2
     - ``vd_pass`` = 0
     - failed
     - ``CNT_FAILED``
   * - 3
     - ``TRACK_EN`` = 0
     - dropped
     - ``CNT_DROPPED``
   * - 4
     - (newest - cw_last) mod 4096 >= 2048, the codeword is not completely
       recorded
     - early
     - ``CNT_EARLY``
   * - 5
     - (newest - cand) mod 4096 >= 1016
     - late
     - ``CNT_LATE``
   * - 6
     - the load guard is active and (load_tag - cw_start) mod 4096 is between
       1 and 2047, the codeword started before the swap vector
     - late
     - ``CNT_LATE``
   * - 7
     - the slot is occupied by a verdict accepted at an earlier edge whose
       candidate has neither started its run nor been discarded
     - dropped
     - ``CNT_DROPPED``
   * - 8
     - otherwise
     - accepted
     - none

An accepted verdict occupies the slot from edge v, and its candidate reaches
the tracker at edge v+4. The run, the copy and the swap that follow are timed
in *Specification*, sections Factors and Tracker. ``CNT_APPLIED`` counts each
copy that a run makes.

The load guard starts with a swap whose shadow was filled by ``LOAD``. For a
boundary vector accepted at edge n that swaps such a shadow, load_tag is its
tag. ``LOAD_GUARD`` reads 1 from edge n+2, and the guard judges every verdict
sampled at edge n+3 or later. It ends
with the recording of the vector with tag load_tag + 1023, and a later load
swap starts it again. A core reset clears it.

A verdict is never late by rule 5 while the newest recorded vector is at most
952 vectors past its codeword's last vector, whatever ``TRACK_INDEX`` is. The
decoder must answer within that deadline.


Register access
---------------

The slave takes a transfer at an ``hclk`` edge at which ``hsel``, ``hready``
and ``htrans[1]`` are high (NONSEQ or SEQ) and ``hreadyout`` is high. IDLE and
BUSY transfers get OKAY with no wait state. Only word transfers exist, so
``hsize`` must be 3'b010 and ``haddr[1:0]`` must be 0. Each beat of a burst is
handled as a single transfer.

``ID`` and ``HSTATUS`` live in the fabric domain and answer with no wait state.
Every other register lives in the core, and its access holds ``hreadyout`` low
until the core's answer returns over the handshake. The number of wait states
depends on the phase of the two clocks and is not fixed. The testbench accepts
any number and treats an access that is still waiting after 64 ``hclk`` cycles
as hung, while the core is out of reset. A core-register write takes effect at
a core edge before its data phase ends, so a vector or verdict sampled after
the response sees the new value.

Wait states have ``hresp`` low. An ERROR takes two cycles, first ``hreadyout``
low with ``hresp`` high, then both high. ``hrdata`` is valid in the last cycle
of a read that ends OKAY. A transfer that gets ERROR has no effect, except in
the cases of a core reset given under Resets.

.. list-table:: Error responses
   :header-rows: 1
   :widths: 70 30

   * - Transfer
     - Response
   * - ``hsize`` other than 3'b010, or ``haddr[1:0]`` not 0
     - ERROR, with no wait state
   * - address not in the register map
     - ERROR, with no wait state
   * - write to ``ID`` or ``STATUS``
     - ERROR, with no wait state
   * - factor write (``LOAD``, ``ORDER``, Q, R) while ``STATUS.BUSY`` is 1
     - ERROR, after the wait states
   * - core register while the fabric sees the core's reset flag
     - ERROR, with no wait state when the flag is seen at the address
       phase, else after the wait states
   * - anything else
     - OKAY


Register map
------------

Unused bits read 0 and ignore writes.

.. list-table:: Map
   :header-rows: 1
   :widths: 16 18 12 14 40

   * - Address
     - Name
     - Domain
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4D444554
   * - 0x004
     - ``HSTATUS``
     - fabric
     - R, W1C
     - see below
   * - 0x010
     - ``CTRL``
     - core
     - RW
     - 0x00003F00
   * - 0x014
     - ``LOAD``
     - core
     - WO, factor
     - reads 0
   * - 0x018
     - ``STEP``
     - core
     - RW
     - 0x00000000
   * - 0x01C
     - ``ORDER``
     - core
     - RW, factor
     - 0x000000E4
   * - 0x020
     - ``STATUS``
     - core
     - RO
     - 0x00000020
   * - 0x024 to 0x038
     - counters
     - core
     - R, write clears
     - 0x00000000
   * - 0x100 to 0x13C
     - Q
     - core
     - RW, factor
     - identity
   * - 0x180 to 0x1A4
     - R
     - core
     - RW, factor
     - identity

.. list-table:: HSTATUS (0x004)
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - ``CORE_RESET``
     - [0]
     - R, W1C
     - 0
     - set in every cycle in which the fabric sees the core's reset flag, and
       cleared by writing 1 when it no longer does
   * - ``CORE_READY``
     - [1]
     - RO
     - none
     - 1 while the fabric sees no core reset flag, so core registers can be
       accessed

.. list-table:: CTRL (0x010)
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - ``TRACK_EN``
     - [0]
     - RW
     - 0
     - tracking enabled
   * - ``TRACK_INDEX``
     - [13:8]
     - RW
     - 63
     - position of the candidate in its codeword
   * - ``CW_PHASE``
     - [21:16]
     - RW
     - 0
     - a vector is a boundary when (tag - ``CW_PHASE``) mod 64 = 0

.. list-table:: LOAD (0x014)
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - ``LOAD``
     - [0]
     - WO
     -
     - writing 1 requests a copy of the working factors to the shadow. Every
       write to ``LOAD`` is a factor write, and a read returns 0.

.. list-table:: STEP (0x018)
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - ``STEP``
     - [15:0]
     - RW
     - 0
     - step size of the tracker, scaled as in *Tracker algorithm*. A run
       uses min(``STEP``, L(n)), where n is the number of copies of the
       working factors into the shadow, from runs and from ``LOAD``, after
       the boundary of its candidate's codeword and up to its start edge,
       modulo 32. L(n) is the table in the specification's Tracker section.
       The copy count and its table are cleared by a core reset, and each
       boundary is framed with the ``CW_PHASE`` in force at that boundary.

.. list-table:: ORDER (0x01C)
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - order[0]
     - [1:0]
     - RW
     - 0
     - original stream of layer 0
   * - order[1]
     - [3:2]
     - RW
     - 1
     - original stream of layer 1
   * - order[2]
     - [5:4]
     - RW
     - 2
     - original stream of layer 2
   * - order[3]
     - [7:6]
     - RW
     - 3
     - original stream of layer 3

.. list-table:: STATUS (0x020)
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - ``BUSY``
     - [0]
     - RO
     - 0
     - factor writes get ERROR. It is ``TRACK_EN`` or any of bits 1, 3, 4
       and 7.
   * - ``RUN_ACTIVE``
     - [1]
     - RO
     - 0
     - a run is in progress
   * - ``SHADOW_FULL``
     - [2]
     - RO
     - 0
     - a copy waits in the shadow for a boundary vector
   * - ``SWAP_LOCK``
     - [3]
     - RO
     - 0
     - 1 in the state after edges n to n+19, n being the edge that accepts
       the swapping vector, so copies and factor writes sampled at edges n+1
       to n+20 meet the lock
   * - ``SLOT_OCCUPIED``
     - [4]
     - RO
     - 0
     - a candidate waits for its run
   * - ``WARMUP``
     - [5]
     - RO
     - 1
     - fewer than 1,024 vectors recorded since the core reset
   * - ``LOAD_GUARD``
     - [6]
     - RO
     - 0
     - the load guard is active
   * - ``COPY_PENDING``
     - [7]
     - RO
     - 0
     - a copy waits for an edge at which copies are allowed

.. list-table:: Counters (0x024 to 0x038)
   :header-rows: 1
   :widths: 16 22 62

   * - Address
     - Name
     - Counts
   * - 0x024
     - ``CNT_APPLIED``
     - copies made by runs of the tracker
   * - 0x028
     - ``CNT_LATE``
     - verdicts late by rule 1, 5 or 6
   * - 0x02C
     - ``CNT_EARLY``
     - verdicts early by rule 4
   * - 0x030
     - ``CNT_FAILED``
     - failed verdicts, rule 2
   * - 0x034
     - ``CNT_DROPPED``
     - verdicts dropped by rule 3 or 7, and candidates discarded before
       their run
   * - 0x038
     - ``CNT_OVERRUN``
     - ``eq_valid`` ignored within the slot after an accepted vector

Each counter is 16 bits in [15:0], resets to 0 and saturates at 0xFFFF. Any
write clears it, and an event at the same edge as the clear still counts.
Two events at one edge both count.

.. list-table:: Q[i][k] (0x100 + 4 (4i + k))
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - re
     - [9:0]
     - RW
     - 256 for i = k, else 0
     - real part, read sign-extended into [15:0]
   * - im
     - [25:16]
     - RW
     - 0
     - imaginary part, read sign-extended into [31:16]

Row i is the input stream and column k the layer, so Q[2][1] sits at 0x124.

.. list-table:: R entries (0x180 + 4n)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Address
     - Entry
     - Address
     - Entry
   * - 0x180
     - R[0][0]
     - 0x194
     - R[1][2]
   * - 0x184
     - R[0][1]
     - 0x198
     - R[1][3]
   * - 0x188
     - R[0][2]
     - 0x19C
     - R[2][2]
   * - 0x18C
     - R[0][3]
     - 0x1A0
     - R[2][3]
   * - 0x190
     - R[1][1]
     - 0x1A4
     - R[3][3]

.. list-table:: R fields
   :header-rows: 1
   :widths: 18 10 12 14 46

   * - Field
     - Bits
     - Access
     - Reset
     - Description
   * - re
     - [11:0]
     - RW
     - 8 on the diagonal, else 0
     - real part, read sign-extended into [15:0]
   * - im
     - [27:16]
     - RW
     - 0
     - imaginary part, read sign-extended into [31:16]. The diagonal has no
       imaginary part, so it reads 0 and ignores writes.

Q, R and ``ORDER`` reach the working copy only. A write stores the value with
the guard bits zero and a read returns the working value rounded as at the
copy, so a written value reads back unchanged while no run intervenes. Reads
during a run return undefined values. Written factors reach the shadow with
the next copy, from ``LOAD`` or from a run, and only a ``LOAD`` copy starts the
load guard, so software loads factors as in Loading factors.


Loading factors
---------------

1. Write ``CTRL`` with ``TRACK_EN`` = 0.
2. Read ``STATUS`` until ``BUSY`` is 0.
3. Write Q, R and ``ORDER``. A write that gets ERROR has no effect and is
   repeated. This can happen after ``BUSY`` read 0 when a waiting shadow swaps,
   because the swap lock holds ``BUSY`` for 20 cycles.
4. Write 1 to ``LOAD``. The copy follows at the first edge at which copies are
   allowed, and ``SHADOW_FULL`` reads 1.
5. The next boundary vector and every later vector use the new factors.
   ``SHADOW_FULL`` then reads 0, and ``LOAD_GUARD`` 1 one cycle later.
6. Set ``TRACK_EN`` again only after ``SHADOW_FULL`` reads 0.

With no traffic the loaded factors wait in the shadow. After a core reset the
first vector is a boundary while ``CW_PHASE`` is 0, so factors loaded before
traffic starts are used from the first vector on.


Resets
------

Both resets must be asserted at power-up.

**Core reset.** ``rst_n`` is asynchronous to ``clk``. Let e1 be the first
``clk`` edge that samples it low and e2 the first that samples it high again
(when ``rst_n`` changes close to an edge, either that edge or the next). Then:

- Vectors and verdicts sampled at edges e1 to e1+3 are still taken in, but the
  reset removes every trace of them.
- The core logic is reset at edges e1+4 to e2+3. ``eq_valid`` and
  ``vd_valid`` are ignored there and nothing is counted.
- A vector accepted at edge n appears at the outputs only if n+19 is at most
  e1+4. ``dec_valid`` is low from edge e1+5 until the first vector accepted
  after the reset comes out.
- Vectors and verdicts are accepted from edge e2+4, and the first vector has
  tag 0.
- ``rst_n`` must stay low for at least four ``hclk`` periods (10 ns). A
  shorter pulse that some edge samples low still resets the core completely,
  and one that no edge samples has no effect.

A core reset alone empties the pipeline, restarts the tags, stops the tracker
without a copy, clears the slot, returns Q, R and the order in all copies,
``CTRL``, ``STEP`` and the counters to their reset values, clears
``SHADOW_FULL`` and the load guard, and restarts the warm-up.

The fabric learns of a core reset through the reset flag, which the core holds
until the fabric has acknowledged it, and ``HSTATUS.CORE_RESET`` is set. While
the fabric sees the flag, every core-register access gets ERROR. This includes
an access whose address phase is sampled at the first or the second ``hclk``
edge after ``rst_n`` rises. ``HSTATUS.CORE_READY`` reads 1 no later than 16
``hclk`` cycles after ``rst_n`` rises, and core-register accesses work normally
from then on. ``ID`` and ``HSTATUS`` answer throughout.

An access that is waiting when a core reset begins gets ERROR, or OKAY if its
answer reached the fabric first. It may have been performed before the reset
in either case, and it is never performed after. For an ``rst_n`` pulse
shorter than the minimum width, an access that starts around the pulse may be
performed and still get ERROR.

**Fabric reset.** ``hresetn`` is sampled at ``hclk`` edges. While it is low
the slave takes no transfer, ``hreadyout`` is high and ``hresp`` is low. A
transfer may start with its address phase sampled at the first ``hclk`` edge
that samples ``hresetn`` high, and ``ID`` and ``HSTATUS`` answer it with no
wait state. A core-register access there waits at
least five cycles before the slave raises its request. ``HSTATUS.CORE_RESET``
resets to 0, and it is set again at once if the core's flag is still up, so it
reads 1 after power-up.

A fabric reset alone never changes the core's configuration, factors, counters
or traffic. A core-register access cut short by it is performed once with its
original address and data, or not at all.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - ``eq_valid`` within the slot after an accepted vector
     - ignored and counted in ``CNT_OVERRUN``
   * - A verdict at the same edge as a boundary vector
     - Both are judged on the state after the edge before, and neither affects
       the other. The verdict does not see a swap that the vector causes.
   * - A verdict while the slot holds a candidate
     - dropped by rule 7
   * - A history read and a record write
     - Never at one edge, because the write moves one edge later. Never on
       one entry, because of the age limit of rule 5.
   * - A factor write while ``BUSY`` (tracking enabled, a run, a waiting
       candidate, a pending copy or a swap lock)
     - ERROR and no effect
   * - A factor write while not busy, with a shadow waiting
     - written to the working copy only. The waiting shadow and its swap are
       unchanged.
   * - ``LOAD`` while a shadow waits
     - accepted, and its copy replaces the shadow. The next boundary swaps in
       the loaded factors with the load guard.
   * - A copy at the edge that accepts a boundary vector
     - the copy counts, and that vector swaps
   * - A copy pending during a swap lock
     - waits until edge n+21, n being the edge that accepted the swapping
       vector
   * - ``TRACK_EN`` cleared during a run
     - The run finishes and copies, and ``CNT_APPLIED`` counts it. No new run
       starts. A candidate that has not started its run is discarded and
       counted in ``CNT_DROPPED``, and later pass verdicts are dropped by rule
       3. ``BUSY`` stays 1 until the copy and any swap lock are over.
   * - A swap of a loaded shadow (boundary vector accepted at edge n) with
       candidates waiting
     - Every candidate from a verdict sampled at edge n+2 or before whose run
       has not started by edge n+2 is discarded at edge n+2 and counted in
       ``CNT_DROPPED``. Verdicts from edge n+3 on face the load guard.
   * - A run that ends between a ``LOAD`` and its swap, with tracking
       enabled in between
     - its copy replaces the loaded shadow and clears its mark, so that swap
       starts no load guard
   * - ``CW_PHASE`` changed in traffic
     - Vectors accepted after the write use the new phase, so the codeword
       around the change has between 1 and 127 vectors. Verdicts are judged
       with the new phase, and a verdict for a codeword framed with the old one
       may pick a wrong candidate. ``CW_PHASE`` may change only while
       ``TRACK_EN`` is 0 or in the write that clears it, and tracking is
       enabled again once 952 vectors have passed the last codeword framed the
       old way. The tracker's runs around a change made with tracking on are
       undefined. The verdict rules, the slot's codeword number and the
       boundary table read ``CW_PHASE`` at different edges, so a run from a
       verdict near such a write can take its candidate with one phase and its
       step limit with the other.
   * - ``TRACK_INDEX`` changed with a candidate waiting
     - The waiting candidate keeps its entry, and later verdicts use the new
       index.
   * - ``STEP`` changed during a run
     - The run may use either value.
   * - A counter write and an event at the same edge
     - The counter restarts from that event.
   * - A bus access and a core reset
     - see Resets, core reset
   * - A bus access and a fabric reset
     - see Resets, fabric reset
   * - Writing 1 to ``HSTATUS.CORE_RESET`` while the fabric still sees the
       flag
     - stays 1
