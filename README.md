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

![Routed layout](runs/img/route-5.png)

The picture is the final database of run route-5 (250.128 um by 158.220 um,
power wires hidden): the tracker fills the west half, the four SRAMs stand
along the south edge in the east.

## Status

**Release 1.0 (commit cb06e55) is signed off: SIGNOFF PASS for `mdet`.**
`make signoff` on a checkout of cb06e55 gave SIGNOFF PASS (29 checks passed,
5 not applicable), and so did `signoff run signoff/mdet.toml --release` on
the same database. One of the project's own checks fails there:
`tracking_loop`, the drift of Q.

**The RTL on main is newer than the release and is not signed off yet.**
RTL freeze was declared again at commit cfdd3e6 (the fifth freeze). Its
changes mend three faults found at the ports (design review F1 to F3): an
`HSTATUS` read could show `CORE_READY` 0 with `CORE_RESET` 0 as a core reset
began or right after a fabric reset, a read right behind a W1C of `HSTATUS`
returned the value from before the write, and `BUSY` and `SWAP_LOCK` read 0
at the first edge of a swap lock, where a factor write was performed. The
bench runs `hstatus` and `swap_lock` fail on the RTL before the mend and
pass on it, and `signoff run --only lock,design,bench,coverage,mutants`
passes on it. The `shift` constraints no longer hold `scan_en` at 1, so its
path from the port to every SE pin and clock-gate test enable is timed
against the 1.0 ns tester budget (F4); the flow repairs that net like any
other, and the clock ECO stage ends with a pass in the `shift` mode that
repairs hold there and reports the tree's insertion delay.

Route-9 (runs/route-9.rst) builds cfdd3e6 from an empty folder with that
flow. It stopped after the threshold swaps so that this could land: routed
and rerouted after the ECO with 0 router markers, and on that extraction SS
setup +4.9 ps, SS hold +10.1 ps, FF setup +255.3 ps and FF hold +6.0 ps,
with no negative slack at either corner. Its clock ECO stage, GDS and
sign-off run have not run, so the fifth freeze is not signed off, and the
target table below still gives release 1.0's figures.

Route-8 (runs/route-8.rst) built the fourth freeze (a915b68, the norm step
on Q's column 0) and its `make signoff` gave SIGNOFF FAIL on one check,
`slack`: hold at FF -4.6 ps on one scan input of 23,843 endpoints in both
modes. The clock ECO stage had repaired hold before its own reroute and
extraction, so it missed the wire of its new clock buffer. The stage now
repairs hold on the extraction of the split design; the same repair run
once more on route-8's database read FF hold +8.1 ps. That miss stands in
`signoff/pending` until a sign-off run of main shows it gone.

Route-5 is route-4's build of the third RTL freeze (commit 011a2d8),
continued at commit 8365e75 with one new stage after the ECO: a clock slew
repair on the routed database (`flow/eco_clock.tcl`), which gave two groups
of far clock sinks a buffer of their own and rerouted four clock nets. Every
stage up to the ECO is route-4's, built with 7 threads from a clean clone of
de792f3 into an empty build folder; make found their inputs unchanged at
8365e75 and did not run them again. Its sign-off run with `--record`
(runs/signoff.csv) passed every check but for the stale `mdet:clocks` row,
which was then removed. `make signoff` then ran on a checkout of cb06e55 in
the same build folder: it found every stage up to date, and gave SIGNOFF PASS
and the own checks' verdicts (floorplan, fanout, SLVT, scan shift, four-state,
bad inputs, write_go proof, latency and fanout report and views pass;
`tracking_loop` fails). A build of cb06e55 from an empty folder has not been
run; route-4's was, at de792f3, and no input of the stages it built has
changed since.

The outline is the one fixed at the second freeze: a die of 250.128 x
158.220 um (39,575.3 um2, inside the locked 41,015.3 um2) and a core of
245.808 x 153.900 um. The netlist of a915b68 fills it to 53.7% at the
floorplan. doc/specification.rst gives the reasons for each change since the
first freeze (50e1371, eight multipliers), the second (1109eaa) and the
third (011a2d8, the RTL of release 1.0).

Figures of release 1.0, from route-5's sign-off run (`signoff run
signoff/mdet.toml --record` on a checkout of b7df21e, whose flow is that of
8365e75) unless a row says otherwise:

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, extracted | 888.9 ps | setup WNS +5.6 ps, TNS 0 | route-5, 8365e75 |
| Hold at SS, TT and FF, extracted, 8 ps hold uncertainty included | met | SS +12.9 ps, TT +13.0 ps, FF +1.3 ps (under the flow's own 8 ps repair margin at FF) | route-5, 8365e75 |
| Port budgets (eq 400, dec 355, vd 445, AHB 1,250 ps) | in the SDC through `at_mean_arrival` | met; port registers at most 14.2 ps from the mean clock arrival | route-5 (clocks check) |
| Clock insertion and spread at SS, extracted | | mean 418.3 ps, skew 70.3 ps | route-5 (clocks check) |
| Clock pin slew at TT | at most 60 ps | 52.0 ps, 0 of 11,609 pins over | route-5 (clocks check) |
| Vector in to decisions out | at most 26 cycles, fixed | 19 cycles on every vector of every run | route-5 (bench check) |
| Throughput (interval x multipliers) | at most 16 | 4 x 4 = 16 (one vector every four cycles) | route-5 (bench workload) |
| Loads per decision or factor register | at most 16 | 14 on a decision register, 10 on an active factor register, 14 on the shadow, 10 on the working copy | route-5, `scripts/fanout_report.py` on the final database |
| SLVT share | at most 35% | 6.9% (8,016 of 115,899 cells), `scripts/slvt_share.py` on the final database | route-5 |
| Starting utilization | 54% | 54.0% at the derivation, 53.6% with route-4's netlist in the fixed outline | floorplan of route-4 |
| Cells | about 50,000 planned (corrected to the measured count), ceiling 100,000 | 101,512 synthesized (tracker 53,081; sign-off's count of the netlist 103,396); 102,447 at cfdd3e6 (tracker 53,866) | synthesis of route-4, de792f3; synthesis of route-9, cfdd3e6 |
| Outline | about 1.6:1, long edge north, at most 41,015.3 um2 | die 250.128 x 158.220 um (39,575.3 um2), core 245.808 x 153.900 um | route-5 |
| Power, workload at 888.9 ps | recorded | 43.9 mW at TT (SRAMs 24.6 mW from their Liberty, an estimate) | route-5 |
| Static IR drop per rail, fed from the M9 pins | 3% | VDD 1.91%, VSS 1.79% against the TT supply (an estimate) | route-5 |
| Detailed routing | no marker | 0 router markers; DRC (no rule beyond a stock block's) and LVS pass | route-5 |

What is closed: the specification with the four-multiplier schedule, the
bit-exact model, the RTL, the twelve-run testbench with mutants and coverage,
the constraints of both modes, the flow from synthesis to GDS with its
floorplan, grid, scan chains, clock trees, ECO, threshold swaps and clock
slew repair, the latency and fanout report, and the hand-off views with
their read-back (runs/views-3.rst). What is open on main is listed in
`signoff/pending` with its figure:

- `cell_count`: 102,447 synthesized cells at cfdd3e6 against the planned
  50,000, with the tracker (53,866) as the cause.
- `mdet:slack`: route-8's FF hold miss of -4.6 ps at a915b68, with the
  flow's mend not yet through a sign-off run.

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

- Hold at FF is +1.3 ps in route-5, inside the 8 ps hold uncertainty that
  the SDC carries but under the 8 ps margin to which the flow's ECO repairs:
  the clock slew repair delays the capture clock of fifteen `decisions`
  registers, whose scan inputs are the closest paths (runs/route-5.rst).
  Flat timing at the level above read hold 4 to 6 ps worse elsewhere; a
  parent should time hold across this block flat.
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
  Route-9 on the tree stage split two leaves by location.
- The useful-skew step (`flow/eco_skew.tcl`) undoes part of the balancing
  on the branches it trims, so the paths they launch lose hold, which the
  ECO's hold repair then buys back with buffers. It judges each removal on
  the routed extraction before any repair and does not look again after the
  reroute.
- Route-6 needed 6,571 hold buffers after the tree against route-4's 2,502,
  mostly for scan shifts between the factor store's threshold registers and
  the shadow, whose gated branches lie about 95 ps apart at SS.
- The ECO routes every signal net again, because a partial reroute stopped
  with DRT-1231 (runs/eco-trial.rst). It costs a full detailed route (about
  100 minutes on this machine) and moves wires after the repair, so the
  threshold swaps after it (`flow/eco_swap.tcl`) must take up what the
  reroute loses. The clock slew stage's partial reroute of four clock nets
  routed clean, but took 41 minutes. That stage's hold buffers go
  through the same kind of partial reroute, in each of its passes, where the
  route-1 trial met DRT-1231; if one stops, the pass routes every signal
  net again (about 100 more minutes). Route-8's one pass rerouted 53 nets
  with 0 markers.
- In route-4 the hold repair after the tree put a buffer on the output of
  the tracker engine's job register, in front of the job decode, where it
  delays every setup path from that register (runs/route-4.rst).
- The Liberty models from `make views` carry no OCV derate and read up to
  32.5 ps more setup and 32.4 ps more hold slack than flat timing
  (runs/views-3.rst): time hold across the block's edge flat.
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

`make signoff` rebuilds every stage from the committed files (about three and
a half hours on 7 threads on the earlier machine, and about five on this
one), then runs `signoff run signoff/mdet.toml` and our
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
