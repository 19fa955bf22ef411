Integration notes
=================

Malindi-MDET is the MIMO detector of one radio carrier, and the modem places
two copies of it, one per carrier. Each copy is the flat ASAP7 macro ``mdet``
with its own ports, clocks, resets, register bank, scan chains and supply
pins, and the two share nothing inside. The streaming interfaces sit on the
north edge, where the equalizer and the demapper abut, and AHB-Lite, clocks,
resets and scan sit on the west edge. Supplies enter on M9. This build has
four front-end multipliers (``NUM_CMUL`` = 4), so each copy takes one vector
every four core cycles (*Interface*, section Equalizer input).

Most figures here come from run route-9, the layout of the netlist frozen
at commit cfdd3e6 (the fifth freeze): its final database (``closed.odb``,
the routed design after the ECO, the threshold swaps and the clock ECO) and
its whole sign-off run. The
outline and the pins are as fixed at the second freeze and were read from
route-2's final database; the LEF check of route-9's views counts the same
pins and supply shapes (runs/views-4.rst).


Outline and pins
----------------

.. list-table:: Outline (route-2, final database)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 250.128 x 158.220 um, origin at the south-west corner
   * - Core
     - 245.808 x 153.900 um, inset 2.16 um on every side
   * - SRAMs
     - four ``fakeram_256x128`` along the south edge from x = 145.124 um
       to the core's east edge, 84 um tall, flush with the core
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, pins on M9

Every signal pin is a minimum-width rectangle (0.024 um) on the track grid,
reaching 0.192 um into the die from its edge. The order follows the receive
channel, so the north pins run west to east and the west pins north to south,
each bus MSB first except the scan buses, which start at bit 0.
``flow/place_pins.py`` sets the order, and the positions below are read from
the final database.

.. list-table:: Pins by interface, in order (route-2, final database)
   :header-rows: 1
   :widths: 24 36 12 14 14

   * - Interface
     - Ports, in order
     - Edge, layer
     - First pin (um)
     - Last pin (um)
   * - Equalizer in
     - ``eq_data[63:0]``, ``eq_valid``
     - north, M5
     - x = 3.132
     - x = 129.996
   * - Decisions out
     - ``dec_data[31:0]``, ``dec_valid``, ``dec_tag[11:0]``
     - north, M5
     - x = 132.012
     - x = 219.228
   * - Verdict in
     - ``vd_tag[11:0]``, ``vd_pass``, ``vd_valid``
     - north, M5
     - x = 221.196
     - x = 246.972
   * - AHB-Lite in
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - west, M4
     - y = 155.436
     - y = 92.652
   * - AHB-Lite out
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - west, M4
     - y = 91.404
     - y = 50.796
   * - Clocks and resets
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - west, M4
     - y = 49.548
     - y = 45.852
   * - Scan
     - ``scan_en``, ``scan_in[0:16]``, ``scan_out[0:16]``
     - west, M4
     - y = 44.652
     - y = 2.796

The 124 north pins are spread evenly over the core's width, one every
1.968 or 2.016 um (245.808 um / 124 rounded to the 0.048 um M5 tracks). The
125 west pins are spread over the core's height, one every 1.200 or 1.248 um.
The bit order inside ``eq_data`` and ``dec_data`` is given in *Interface*,
section Ports.


Port budgets
------------

Each interface is timed on one clock. The external delays below are the
specification's, and they count from the mean clock arrival at the block's
registers, not from the ``clk`` or ``hclk`` pin. Inputs go straight to flops
and outputs come straight from flops, so no port path passes an SRAM and no
input reaches an output without a flop between them. Every port is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 5 fF in the block's
constraints.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 34 12 18 36

   * - Ports
     - Clock
     - External delay
     - Left inside the block after the 27 ps uncertainty
   * - ``eq_data``, ``eq_valid``
     - ``clk``
     - 400 ps in
     - 462 ps to the first flop
   * - ``vd_tag``, ``vd_pass``, ``vd_valid``
     - ``clk``
     - 445 ps in
     - 417 ps to the first flop
   * - ``dec_data``, ``dec_valid``, ``dec_tag``
     - ``clk``
     - 355 ps out
     - 507 ps from the clock to the pin
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.25 ns in
     - 1.22 ns
   * - AHB-Lite outputs
     - ``hclk``
     - 1.25 ns out
     - 1.22 ns
   * - ``scan_in``, ``scan_out``, ``scan_en`` and every other port
     - ``clk`` or ``hclk`` (shift mode)
     - 1.0 ns in and out
     - tester budget at 250 MHz

``rst_n`` is asynchronous and enters a two-flop synchronizer, so it has no
budget of its own. In the functional mode the scan ports are bounded to one
core period and carry no data.

``scan_en`` is timed in the shift mode against ``clk``, from the port to the
SE pin of each of the 11,768 scan flops and clock gates, through a buffer
tree that the flow repairs like any other net. On route-9's final
database (routed extraction, the clock ECO's shift pass), the delay from the
port is 66 to 398 ps at FF and 131 to 696 ps at SS, with 2,129.7 ps of setup
slack at SS and 27.0 ps of hold slack at FF. The clock ECO stage writes these
figures for each new layout to ``build/mdet/eco_clock/scan_enable.txt``.

Because the budgets count from the registers, the parent must deliver the
block's ``clk`` early by the block's own insertion delay, so that the block's
registers and those of the equalizer and the demapper see the same edge. Any
difference between the two comes out of the port budgets.

.. list-table:: Mean clock arrival at the registers (route-9 clocks check, extracted)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 406.5
     - 301.1
     - 242.7
   * - ``hclk``
     - 81.0
     - 59.2
     - 47.4

In route-9 every port register of the functional mode arrives within
20.8 ps of the mean (at SS, ``u_tracker.verdict_tag[0][7]_reg``), inside the
allowed 44.4 ps. In the shift mode, where every scan flop counts as a port
register, the widest is 37.2 ps (SS), inside the allowed 200 ps.


Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 26 62

   * - Port
     - Functional mode
     - Domain
   * - ``clk``
     - 888.9 ps (1.125 GHz)
     - datapath, history buffer, tracker, factors and core registers
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite slave with ``ID`` and ``HSTATUS``

In the shift mode both clocks come from the tester at 4.0 ns and are timed
separately. The two domains meet only in the register bank's handshake.

Both resets are active low and must be asserted at power-up. ``rst_n`` comes
from the modem's reset controller with no relation to ``clk`` and must stay
low for at least four ``hclk`` periods (10 ns). ``hresetn`` is synchronous to
``hclk`` and is timed like the other AHB-Lite inputs. A reset of one domain
alone leaves the other running. *Interface*, section Resets, gives the exact
edges, and the table below names e1 and e2 as there: the first ``clk`` edges
that sample ``rst_n`` low and high again.

.. list-table:: A reset of one domain alone, as seen at the ports
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``eq_valid`` and ``vd_valid`` are ignored at edges e1+4 to e2+3.
       ``dec_valid`` is low from edge e1+5 until the first vector accepted
       after the reset comes out. Core-register accesses get
       ERROR and ``HSTATUS.CORE_RESET`` is set. ``ID`` and ``HSTATUS`` still
       answer.
     - Vectors and verdicts are accepted from edge e2+4, and the first vector
       has tag 0. ``HSTATUS.CORE_READY`` reads 1 within 16 ``hclk`` cycles of
       ``rst_n`` rising. Factors, ``CTRL``, ``STEP`` and the counters are at
       their reset values, and verdicts count as late until 1,024 vectors
       have been recorded.
   * - ``hresetn``
     - The slave takes no transfer, ``hreadyout`` is high and ``hresp`` is
       low. Vectors, decisions and verdicts carry on unchanged.
     - A transfer may start with its address phase sampled at the first
       ``hclk`` edge that samples ``hresetn`` high. A core-register
       access waits at least five ``hclk`` cycles before the slave raises its
       request. The core's configuration is untouched.

The two copies answer with the same ``ID`` (0x4D444554), so software tells
them apart by the fabric's address decode. Each slave decodes
``haddr[11:0]``, a 4 KB window.


Placing the two copies
----------------------

Both copies are placed in the R0 orientation. A mirrored copy (MY) would
reverse the west-to-east order of the north pins against the equalizer and
the demapper and would put the AHB-Lite, clock and scan pins on the east
edge. R180 and MX would put the streaming pins on the south edge.

Each copy's north edge abuts its own carrier's equalizer (over the
``eq_data`` and ``eq_valid`` pins) and demapper (over ``dec_data``,
``dec_valid`` and ``dec_tag``). Their pins must sit at the same x positions as
the block's, so that each connection is a straight M5 wire. The verdict pins
at the north-east corner come from the decoder, the far neighbor, and leave
the block the least room of any input (417 ps).

The abstract blocks M1 to M7 over the whole die, apart from a channel of one
spacing around each signal pin, and blocks M8 and M9 wherever the block's own
supply wires run. Parent wiring should therefore not cross a copy. The block's
extraction and timing include no parent wire over it, so a parent signal on
M8 or M9 between the straps would add coupling that no view accounts for. The
block's own cells stay inside the 2.16 um ring, so parent cells may be placed
up to the die edge, with the end caps that the parent's tap insertion puts at
its rows' ends.

The west edge carries 125 pins, so each copy needs a routing channel to its
west for the fabric, the clocks, the resets and the test controller. The east
and south edges carry no pins.

The parent's vertical M9 straps must land on each copy's M9 pins, so the
horizontal distance between the two copies must be a whole number of strap
pitches (21.6 um). The die is 250.128 um wide, 11.58 pitches, so two copies
cannot simply abut. For example, copies at x = 0 and x = 280.8 um (13
pitches) leave a 30.672 um channel west of the second copy and let one parent
grid serve both. At 12 pitches (259.2 um) the channel would be only 9.072 um
for the 125 west pins.


Power pins and grid
-------------------

The block has one supply pair, ``VDD`` and ``VSS``, and every cell and SRAM
sits on it. The pins are the block's M9 straps, 12 for ``VSS`` and 11 for
``VDD``, 1.6 um wide and running over the core's height. ``flow/grid.tcl``
builds the grid.

.. list-table:: Power grid (``flow/grid.tcl``)
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - 0
     - rails along the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 0.3
     - straps over cells and SRAMs, joined to the SRAMs' M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.513
     - straps over the core
   * - M7
     - vertical
     - 0.544
     - 43.2
     - 10.8
     - sparse straps that join M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - 5.4
     - straps
   * - M9
     - vertical
     - 1.6
     - 21.6
     - 5.4
     - straps, which are the supply pins

Offsets count from the core's south-west corner. In the final database of
route-2 the first ``VSS`` pin spans x = 6.76 to 8.36 um and the first
``VDD`` pin x = 9.96 to 11.56 um, and each pair repeats every 21.6 um. The
last ``VDD`` pin spans x = 225.96 to 227.56 um and the last ``VSS`` pin
x = 244.36 to 245.96 um. A twelfth ``VDD`` strap (x = 247.56 to 249.16 um)
would not fit inside the core, whose east edge is at x = 247.968 um, so
``VDD`` has no M9 pin over the easternmost SRAM.

The specification's static IR drop limit is 3% per rail, and the drop inside
the block adds to the drop in the parent's grid up to the M9 pins, so the two
share the limit. Sign-off's ir check of route-9 fed ``VDD`` over its 11 M9
pins and ``VSS`` over its 12, with the workload's power at TT (43.8 mW).
Sign-off's power check of route-9 gives the four SRAMs 24.6 mW
(6.16 mW each) from their Liberty, an estimate. The ir check reports its
percentage against the TT supply of 0.70 V, whereas the specification sets
the limit at the SS supply of 0.63 V (18.9 mV). We take the tighter reading.

.. list-table:: Static IR drop and the parent's share (route-9 sign-off run, estimate)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Block's worst drop
     - Sign-off's figure (of 0.70 V)
     - Of 0.63 V
     - Left to the parent (of 18.9 mV)
   * - ``VDD``
     - 13.3 mV
     - 1.90%
     - 2.11%
     - 5.6 mV (0.89%)
   * - ``VSS``
     - 12.5 mV
     - 1.78%
     - 1.98%
     - 6.4 mV (1.02%)

The worst point of both rails lies at the third SRAM from the west
(``u_history.g_bank[2]``, x = 204.906 um, y = 44.064 um). The parent's grid
from its supply to the M9 pins of each copy must therefore stay within 5.6 mV
on each rail. Read against 0.70 V, as sign-off does, 7.7 mV would be left.


Scan
----

Scan replaces every flop with an ``SDFHx*`` flop and stitches 17 chains by
location after global placement. Chains stay inside one clock domain, and the
two stages of each synchronizer are stitched next to each other. ``scan_en``
is also the test enable of every clock gate, so every flop shifts while it is
high. The resets are synchronous and enter through the flops' D logic, so
they do not disturb the shift.

.. list-table:: Scan chains (route-9, ``build/mdet/scan_chains.txt``)
   :header-rows: 1
   :widths: 24 16 16 44

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 15
     - ``clk``
     - 721 on the even chains 0 to 14, 720 on the odd ones
     - ``scan_in[15:0]``, ``scan_out[15:0]``
   * - 16
     - ``hclk``
     - 98
     - ``scan_in[16]``, ``scan_out[16]``

The chains hold 11,626 flops. A load of the longest chain takes 721 cycles,
2.884 us at the 250 MHz shift clock. The flow writes each chain's flops in
order from ``scan_in`` to ``scan_out`` to ``build/mdet/scan_chains.txt``,
which changes with every placement, so the test team must take it from the
same run as the netlist. The SRAMs are not in any chain.
``scripts/scan_shift.py`` flushes all 17 chains in gate-level simulation. It
passed on route-1's final database (see its record), on route-2's
placed and final databases, in route-5's ``make signoff`` on its final
database, and in route-9's (``python3 scripts/scan_shift.py
build/mdet/closed.odb build/mdet/scan_chains.txt``: 17 chains, 761 shifts at
4.0 ns, PASS). No ATPG has been run, and no fault coverage is claimed.


Views
-----

``make views`` writes the hand-off views of the final database to
``build/mdet/views``. Each corner's timing and Liberty model is made in an
OpenROAD session with that corner's Liberty alone, because a session with both
corners loaded gave the fast model the slow clock latency.

.. list-table:: Hand-off views (``build/mdet/views``)
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents and use
   * - ``mdet.gds``
     - The filled, streamed layout that sign-off checks. The four SRAMs are
       empty ``fakeram_256x128`` cells, since the PDK has no layout for
       them.
   * - ``mdet.lef``
     - Abstract for the parent's placement and routing, with the signal pins
       as placed, the M9 supply pins and the obstructions described under
       Placing the two copies.
   * - ``mdet.v``
     - Netlist for simulation, timing and equivalence, without supply pins
       and without taps, decaps and fillers.
   * - ``mdet_pg.v``
     - Netlist for LVS, with every cell and the supply pins.
   * - ``sdc/mdet_func_ss.sdc`` and the other mode and corner pairs
     - The constraints of each mode as timed, with propagated clocks. The
       port delays carry the reference pin from which the budgets count.
   * - ``mdet_ss.spef``, ``mdet_ff.spef``
     - Parasitics of the final database. The PDK has one set of extraction
       rules, so both are the same extraction.
   * - ``timing/``
     - Extracted setup and hold reports, clock latency and electrical checks
       of each mode at SS and FF.
   * - ``lib/mdet_ss.lib``, ``lib/mdet_ff.lib``
     - Timing models of the functional mode for the parent's timing.

The Liberty models are written from constraints without
``set_driving_cell``, so no arc contains the driver of a clock or data port,
and the parent's own drivers are counted once. The clock-to-output arcs and
the setup and hold checks at the inputs include the block's insertion delay.
There is no model of the shift mode, and the parent's shift timing should use
the netlist with the SPEF. The read-back of the models against flat timing
runs in ``make views`` on each new final database; route-9's is recorded in
``runs/views-4.rst`` (the models read up to 32.7 ps more slack than flat
timing), and the causes of the differences in ``runs/views-1.rst``.


Estimates
---------

The SRAM's Liberty (``fakeram_256x128``) has one typical view, which serves
at SS and at FF with a 10% derate. Every figure that rests on it is an
estimate: the SRAM paths inside the block (a read path of about 218 ps and
an input hold of about 50 ps), the arcs of the block's models that would pass
an SRAM (none of the port arcs do), the power of the SRAMs, and therefore
the power and the IR drop above. The SRAM has no layout either, so the
parent's DRC and LVS see the four SRAMs as black boxes.


Figures of route-9
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - Figure
     - Value
     - Source
   * - Latency, ``eq_valid`` to ``dec_valid``
     - 19 cycles (16.889 ns at 888.9 ps), fixed, limit 26
     - testbench runs of the sign-off run of route-9
   * - Loads per decision or factor register
     - 14 on decisions, 13 on the active factors, 16 on the shadow and 12
       on the working copy, limit 16
     - ``scripts/fanout_report.py`` on the final database of route-9
   * - Setup at SS, extracted
     - WNS +4.9 ps, TNS 0
     - sign-off run of route-9
   * - Hold, extracted
     - +16.7 ps at SS, +11.8 ps at TT, +8.0 ps at FF
     - sign-off run of route-9
   * - Clock pin slew at TT
     - 54.8 ps, limit 60
     - sign-off run of route-9
   * - Power, workload at TT (estimate)
     - 43.8 mW for one copy, at one vector every four cycles
     - sign-off run of route-9
   * - Static IR drop (estimate)
     - 13.3 mV on ``VDD``, 12.5 mV on ``VSS``
     - sign-off run of route-9
   * - Placed cells, utilization
     - 117,407 cells, 57.6%
     - sign-off run of route-9
   * - Throughput at ``NUM_CMUL`` = 4
     - one vector every 4 cycles
     - testbench workload run in the sign-off run of route-9
