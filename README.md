# Malindi-MDET

Malindi-MDET is the MIMO detector of one carrier of a 4x4 line-of-sight
backhaul modem. Every fourth cycle of its 1.125 GHz core clock it takes one
equalized 4-stream vector, rotates it by the conjugate transpose of Q, detects
the four 256-QAM symbols by ordered successive cancellation through R, and
returns the decisions in stream order with a 12-bit tag, 19 cycles later. A
history buffer in four 256x128 SRAMs keeps the last 1,024 rotated vectors and
their decisions. When the decoder reports a passed codeword, a tracker folds a
rank-one update into its own copy of Q and R with Givens rotations, and the
result replaces the active factors at the next codeword boundary. Software
reaches the block over AHB-Lite on a 400 MHz fabric clock.

The block is hardened as one flat ASAP7 macro, level and top module `mdet`,
with four complex multipliers in the front end (`NUM_CMUL` = 4). The
8-multiplier schedule, one vector every two cycles, stays behind the
parameter (`make bench8`).

![Routed layout](runs/img/route-9.png)

The picture is the final database of run route-9 (250.128 um by 158.220 um,
power wires hidden): the tracker fills the west half, the four SRAMs stand
along the south edge in the east.

## Status

**Main, at the fifth RTL freeze (commit cfdd3e6), is signed off: SIGNOFF
PASS for `mdet` (run route-9).** `make signoff THREADS=7` on a clean
checkout of commit 23759af, in route-9's build folder, found every stage up
to date and gave SIGNOFF PASS (29 checks passed, 5 not applicable: frozen,
antenna, rebuilt, levels, faults), and every own check passed: floorplan,
fanout, SLVT, scan shift, four-state, bad inputs, tracking loop, write_go
proof, latency and fanout report, views. Before it, `signoff run
signoff/mdet.toml --record` on the same database at 8c62cba gave SIGNOFF
PASS and wrote runs/signoff.csv.

**Release 1.0 (commit cb06e55) is signed off as well**, on the third freeze
(011a2d8) and run route-5: `make signoff` on a checkout of cb06e55 gave
SIGNOFF PASS (29 checks passed, 5 not applicable), and so did `signoff run
signoff/mdet.toml --release` on the same database. One of the project's own
checks fails there: `tracking_loop`, the drift of Q, which the norm step of
the fourth freeze (a915b68) mends.

The fifth freeze mends three faults found at the ports (design review F1 to
F3): an `HSTATUS` read could show `CORE_READY` 0 with `CORE_RESET` 0 as a
core reset began or right after a fabric reset, a read right behind a W1C
of `HSTATUS` returned the value from before the write, and `BUSY` and
`SWAP_LOCK` read 0 at the first edge of a swap lock, where a factor write
was performed. The bench runs `hstatus` and `swap_lock` fail on the RTL
before the mend and pass on it. The `shift` constraints no longer hold
`scan_en` at 1, so its path from the port to every SE pin and clock-gate
test enable is timed against the 1.0 ns tester budget (F4); the flow
repairs that net like any other, and the clock ECO stage ends with a pass
in the `shift` mode that repairs hold there and reports the tree's
insertion delay (66 to 398 ps at FF, 131 to 696 ps at SS in route-9, with
2,129.7 ps of setup and 27.0 ps of hold slack).

Route-9 (runs/route-9.rst) built cfdd3e6 from an empty folder on 7 threads
over two sessions: synthesis to the threshold swaps in the first, then the
clock ECO (its leaf split, hold and shift passes), the route report, the
GDS and sign-off in the second, in the same build folder, where make found
every earlier stage's inputs unchanged (synthesis ran again and gave the
same netlist). Its first sign-off run failed three checks, none on the
layout: `slack` asked to remove the pending row of route-8's FF hold miss,
under which nothing failed any more; `crossings` found the functional
crossings unlisted in the `shift` mode, now that `scan_en` is free there
(listed in both modes at 8c62cba); and `record` found the timed endpoints
of the `shift` mode's `scan_en` paths (59,656 against 47,818). The run
`signoff run signoff/mdet.toml --record` at 8c62cba then gave SIGNOFF PASS
and wrote runs/signoff.csv.

Route-8 (runs/route-8.rst) built the fourth freeze (a915b68) and its `make
signoff` gave SIGNOFF FAIL on one check, `slack`: hold at FF -4.6 ps on one
scan input, because the clock ECO stage repaired hold before its own
reroute. The stage now repairs hold on the extraction of the split design;
in route-9 that pass inserted 45 hold buffers and left FF hold at +8.0 ps.

The outline is the one fixed at the second freeze: a die of 250.128 x
158.220 um (39,575.3 um2, inside the locked 41,015.3 um2) and a core of
245.808 x 153.900 um. The netlist of cfdd3e6 fills it to 53.8% at the
floorplan. doc/specification.rst gives the reasons for each change since the
first freeze (50e1371, eight multipliers), the second (1109eaa), the
third (011a2d8, the RTL of release 1.0), the fourth (a915b68) and the fifth
(cfdd3e6).

Figures of the fifth freeze, from route-9's sign-off run (`signoff run
signoff/mdet.toml --record` at 8c62cba on route-9's final database) unless
a row says otherwise; release 1.0's figures are in runs/route-5.rst:

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, extracted | 888.9 ps | setup WNS +4.9 ps, TNS 0 | route-9, cfdd3e6 |
| Hold at SS, TT and FF, extracted, 8 ps hold uncertainty included | met | SS +16.7 ps, TT +11.8 ps, FF +8.0 ps | route-9, cfdd3e6 |
| Shift mode at 250 MHz, `scan_en` included | met | setup +2,128.8 ps at SS, hold as in `func` (FF +8.0 ps); `scan_en` hold slack 27.0 ps at FF | route-9, cfdd3e6 |
| Port budgets (eq 400, dec 355, vd 445, AHB 1,250 ps) | in the SDC through `at_mean_arrival` | met; port registers at most 20.8 ps from the mean clock arrival in `func` (limit 44.4 ps) | route-9 (clocks check) |
| Clock insertion and spread at SS, extracted | | mean 406.5 ps, skew 65.1 ps | route-9 (clocks check) |
| Clock pin slew at TT | at most 60 ps | 54.8 ps, 0 of 11,626 pins over | route-9 (clocks check) |
| Vector in to decisions out | at most 26 cycles, fixed | 19 cycles on every vector of every run | route-9 (bench check) |
| Throughput (interval x multipliers) | at most 16 | 4 x 4 = 16 (one vector every four cycles) | route-9 (bench workload) |
| Loads per decision or factor register | at most 16 | 14 on a decision register, 13 on an active factor register, 16 on the shadow, 12 on the working copy | route-9, `scripts/fanout_report.py` on the final database |
| SLVT share | at most 35% | 7.0% (8,274 of 117,407 cells), `scripts/slvt_share.py` on the final database | route-9 |
| Starting utilization | 54% | 54.0% at the derivation, 53.8% with cfdd3e6's netlist in the fixed outline | floorplan of route-9 |
| Cells | about 50,000 planned (corrected to the measured count), ceiling 100,000 | 102,447 synthesized (tracker 53,866; sign-off's count of the netlist 104,331) | synthesis of route-9, cfdd3e6 |
| Outline | about 1.6:1, long edge north, at most 41,015.3 um2 | die 250.128 x 158.220 um (39,575.3 um2), core 245.808 x 153.900 um | route-9 |
| Power, workload at 888.9 ps | recorded | 43.8 mW at TT (SRAMs 24.6 mW from their Liberty, an estimate) | route-9 |
| Static IR drop per rail, fed from the M9 pins | 3% | VDD 1.90%, VSS 1.78% against the TT supply (an estimate) | route-9 |
| Detailed routing | no marker | 0 router markers; DRC (no rule beyond a stock block's) and LVS pass | route-9 |

What is closed: the specification with the four-multiplier schedule, the
bit-exact model, the RTL, the twelve-run testbench with mutants and coverage,
the constraints of both modes, the flow from synthesis to GDS with its
floorplan, grid, scan chains, clock trees, ECO, threshold swaps and clock
slew repair, the latency and fanout report, and the hand-off views with
their read-back (runs/views-4.rst for route-9). What is open on main is listed in
`signoff/pending` with its figure:

- `cell_count`: 102,447 synthesized cells at cfdd3e6 against the planned
  50,000, with the tracker (53,866) as the cause.

The `tracking_loop` row was removed at a915b68, where the script passes.
In release 1.0 it still fails (1.32e-1 after 100,000 runs).

Mutants (`signoff run --only lock,design,bench,coverage,mutants` on the RTL
of cfdd3e6 with the cases of af699ea: 30 of 30 drawn mutants caught, and 19
of 20 control mutants): `write_go` stuck at 0 in
`rtl/mdet_history.sv` survives the bench and is proved equivalent at the
history unit's ports by k-induction (`make formal`, `tests/formal/write_go/`).
It still breaks the specification's rule that an idle SRAM keeps `ce_in` low,
which no port shows. `m_normalize` stuck at 1 in
`rtl/mdet_tracker_power.sv`, which survived up to release 1.0, is now
killed: with the norm step its extra reciprocal square roots overwrite the
zero flag of the second sweep's rotation (1,2) before that rotation stores
its coefficients, and the bench run saturation now has a run with `STEP` 0
on factors whose R[1][1] is zero, where that rotation must stay the
identity. In release 1.0 it survives.

Known weaknesses, found in these runs:

- Hold at FF is +8.0 ps in route-9, exactly the flow's repair margin, and
  setup at SS +4.9 ps: the block closes with little to spare at either
  corner. In release 1.0 (route-5) hold at FF is +1.3 ps. Flat timing at
  the level above read hold 4 to 6 ps worse elsewhere; a parent should time
  hold across this block flat.
- A `make signoff` from an empty build folder takes about eight hours on 7
  threads on this machine (route-9: 25,881 s of stages, detailed routing and
  the ECO's full reroute 4 h of it, the clock ECO's three partial reroutes
  2 h, then about 35 minutes of sign-off and the own checks), so it does not
  fit in one working session here; route-9 ran over two.
- The cause of the clock slew miss sits in the tree step: the tree builder
  gave two leaf buffers of a 48-register gated branch two sink groups 40 to
  50 um apart each. The repair is an ECO on the routed database, and the
  tree step itself is unchanged, so a new placement can show it again, and
  the ECO stage then repairs it again or fails. A split at the tree stage,
  by location, took the estimated worst pin from 81.4 to 58.0 ps on
  route-4's placement with timing unchanged (runs/cts-leaf.rst). It is now
  in the tree step, but on route-7's placement it split nothing
  (runs/route-7.rst): the leaf that route-6's ECO split is not stretched by
  location, so the clock slew ECO stays. Its hold cost (route-6: FF hold
  -4.8 ps after its reroute) is repaired in a pass of its own on the split
  design's extraction; in route-8 one pass repaired it before the split's
  reroute, on the split nets without wire, and left FF hold at -4.6 ps.
  Route-9 on the tree stage split two leaves by location, and its clock
  ECO still split four leaves of the history unit's write gate (worst pin
  99.9 ps before, 54.8 ps after).
- The useful-skew step (`flow/eco_skew.tcl`) undoes part of the balancing
  on the branches it trims, so the paths they launch lose hold, which the
  ECO's hold repair then buys back with buffers. It judges each removal on
  the routed extraction before any repair and does not look again after the
  reroute.
- Route-6 needed 6,571 hold buffers after the tree against route-4's 2,502,
  mostly for scan shifts between the factor store's threshold registers and
  the shadow, whose gated branches lie about 95 ps apart at SS.
- The ECO routes every signal net again, because a partial reroute stopped
  with DRT-1231 (runs/eco-trial.rst). It costs a full detailed route (the
  ECO stage took 7,512 s in route-9) and moves wires after the repair, so
  the threshold swaps after it (`flow/eco_swap.tcl`) must take up what the
  reroute loses. The clock ECO's passes reroute only the nets they touch,
  where the route-1 trial met DRT-1231; if one stops, the pass routes every
  signal net again (about 100 more minutes). In route-9 the split pass
  rerouted 8 nets and the hold pass 90, each with 0 markers, and the stage
  took 7,139 s, since even a partial reroute runs the router over the whole
  design.
- In route-4 the hold repair after the tree put a buffer on the output of
  the tracker engine's job register, in front of the job decode, where it
  delays every setup path from that register (runs/route-4.rst).
- The Liberty models from `make views` carry no OCV derate and read up to
  31.9 ps more setup and 32.7 ps more hold slack than flat timing
  (runs/views-4.rst, route-9): time hold across the block's edge flat.
- The trunk rule has double spacing but minimum width: ASAP7's width tables
  allow no width between the minimum and five times it.
- route-3's hand-read global-route setup (-14.0 ps) differs from route-4's
  repeat (-8.2 ps) of the same inputs; route-3's files are lost, so the
  cause is not known.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs two halves side
by side on 7 cores each. The layout half runs the flow through global
placement with its constraint, macro and supply checks, the floorplan and
scan check, the bad-input runs of our own checks (`tests/checks/run.sh`: each
check must fail on a bad input) and `signoff run --early` on the placed
database. The function half runs the four-state reset check, the write_go
proof and `signoff run signoff/mdet.toml --only
lock,design,bench,coverage,mutants`. It took 21.4 minutes on a clean clone of
cfc9e9e with an empty HOME and 14 cores to itself, 31.5 minutes on
9911984 and 37 minutes on b7df21e, each pinned to 7 cores while a flow run
used the others, 29.4 minutes (1,765 s) on 1b6bfce beside a flow run's
global placement and placement, and 33.9 minutes (2,032 s) on f2db04c beside
route-9's clock tree and global route. The layout half sets the pace: synthesis
(497 s), floorplan (133 s) and global placement (895 s) run one after the
other, and global placement gained nothing from 14 threads, so the aim of
20 minutes is not met. Coverage stands at 97.6% of lines and 95.0% of
branches (cfdd3e6).

`make signoff` rebuilds every stage from the committed files (about seven
hours on 7 threads on this machine for route-9's stages), then runs `signoff run signoff/mdet.toml` and our
own checks: the floorplan check, loads per decision and factor register, the
SLVT share, the scan shift simulation of the final database, the four-state
reset check, the bad-input runs, the tracking-loop study, the write_go proof,
the latency and fanout report and the hand-off views. Each verdict goes to
`build/mdet/own_checks.txt`.

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis into `build/mdet/synth.v`, with a cell table by unit |
| `make floorplan` | the fixed outline, SRAMs, pins, scan flops, taps and power grid |
| `make global_place` | timing-driven global placement and scan stitching |
| `make place` | repair, detailed placement, reports and the layout picture |
| `make checks` | floorplan, fanout and SLVT checks on the placed design |
| `make cts` | clock trees, latency balancing, SRAM clock buffers, repair at SS and FF |
| `make global_route` | global route, setup repair on its wires, congestion picture |
| `make route` | detailed routing, antenna check, filler cells |
| `make eco` | useful skew first (`flow/eco_skew.tcl`: a balance delay buffer above the launch of a setup miss comes out when its branch's captures keep the slack), then slew, capacitance, fanout, setup and hold repair on the extracted routed design, routing again, then threshold swaps on the rerouted extraction where setup still misses |
| `make eco_clock` | three passes, each on the extraction of the one before: clock pins over 55 ps at TT get a buffer for their far group of sinks; hold under 8 ps at SS or FF gets hold buffers; the same in the `shift` mode, with the scan enable tree's insertion delay and slack (`eco_clock/scan_enable.txt`). Each pass reroutes the nets it touched (every signal net if that partial reroute stops); the final database `closed.odb` |
| `make route_report` | extracted timing of the final database and the layout picture |
| `flow/clock_slew.tcl` | clock pin slew at TT over the repair target (`DB=... SPEF=... OUT=... openroad flow/clock_slew.tcl`) |
| `make gds` | GDS streamed with KLayout from the platform's layer map |
| `make views` | GDS, LEF abstract, netlists, SDC, SPEF, extracted timing and Liberty models at SS and FF, and their read-back |
| `make report` | latency and loads on every decision and factor register after placement and after routing |
| `make signoff` | every stage, `signoff run signoff/mdet.toml` and our own checks |
| `make bench8` | the bench's workload and swap runs at `NUM_CMUL` = 8 in Icarus |
| `make formal` | proof that the write_go mutant changes no port of the history unit |
| `make scan_shift` | flushes all 17 chains of the placed netlist in Icarus |
| `make bad_inputs` | every own check run on a bad input, which it must fail |
| `make four_state` | Icarus run from unknown registers through both resets; no control output may stay unknown |
| `python3 model/gen_cases.py` | regenerates the bench cases from the model |
| `python3 model/check_cases.py` | confirms the cases match the model and are reproducible |
| `bash tests/unit/tracker/run.sh` | the tracker's unit bench against its model |
| `python3 scripts/tracking_loop.py` | closed-loop study of the tracker on the model; `--no-norm-correction` runs it without the norm step, as in release 1.0 (it then fails on the drift of Q) |
| `flow/clock_branches.tcl` | clock insertion and skew by branch at SS and FF (`DB=... SPEF=... OUT=... openroad flow/clock_branches.tcl`) |

A stage reruns when the content of one of its inputs changes. `build/` may be
a link to a folder elsewhere.

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, sby with Yices,
KLayout, ImageMagick's `convert` (small pictures only), Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, tracker algorithm, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and our model of the SRAM macro |
| `model/` | bit-exact Python model and the case generator |
| `tests/cases/` | bench and unit cases generated by the model, the 8-multiplier set, a hand-written bad netlist for the SLVT check and the views' wrapper |
| `tests/unit/` | the tracker's unit bench |
| `tests/formal/` | the write_go equivalence proof |
| `tests/checks/` | scripts that make bad inputs for our own checks from a build and run the checks on them |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | every stage from synthesis to GDS, the ECO and the views |
| `scripts/` | our own checks, the latency and fanout report and the tracking-loop study |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of flow runs and their records |
