# Kithara-HSE

Kithara-HSE is the receive header-split and stash engine of one 400G NIC port. It takes 512-bit AXI4-Stream beats from the MAC through a dual-clock FIFO, parses the L2, L3, L4 and VXLAN inner headers within the first 128 bytes, splits each packet into a header part and a payload part by a per-queue policy table, packs the headers of one queue into shared 64-byte lines, places payload at its buffer's line offset, and releases a 128-bit completion once every line of the packet has left on the write-request port. It is written in SystemVerilog for ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros, and built with OpenROAD-flow-scripts.

The design is **not signed off**. The RTL is frozen at commit `65b5666` (specification, RTL freeze). The outline was derived again for 56% utilization within the 72,000 um² die goal: core 333.72 x 208.44 um, die 338.04 x 212.76 um (71,921 um²). Run 24 is the first routed layout of the frozen RTL on this outline: detailed routing left no violation, but it missed setup by 60.5 ps and the slew limit on 2,671 pins at SS. The ECO stage repairs the routed database and routes the whole block again, about four hours on 14 threads with the router over the machine's 48 GB. Run 27, a second round taken from run 26's routed database with every wire taken off before the route, routed to 0 router violations in 8 iterations, but its output lost the router's patch wires to the stage's own extraction. Run 28 finishes run 27's route from the database the router wrote, with its patch wires, and a threshold swap stage then mends setup, slew and hold by swapping 908 cells between their low and super-low flavours, which share size and pin shapes, so no wire changes (runs/28_vt.rst). On run 28's layout sign-off's full run finds setup and hold met in every mode and corner (setup +16.3 ps in capture and +18.6 ps in func at SS, hold at least +0.5 ps), and lvs, drc, equivalence, structure, crossings, gate-level simulation, power and IR drop pass. Sign-off's routing check passes it (0 rule violations, opens and shorts). It misses the core clock tree's insertion and skew targets (429.4 ps and 102.0 ps at SS), the slew limit on 190 pins of 16 nets that need buffers (the scan control ports, a super-low inverter with 27 loads and a few fanout trees), the mutant bar (24 of 30 since the back-pressure test's new phase) and the rtl check (synthesis regrouped two-dimensional arrays, fixed in synthesis but not yet in a layout). A mend stage between the ECO stage and the threshold swap puts buffers on those nets and routes the block again; its runs (run 29) are described under Open.

![Layout of run 28, the final layout](doc/layout.png)

The picture is run 28's final database (`make picture STAGE=6_final`; the threshold swap moves no cell, so it equals run 27's): cells coloured by unit, macros outlined (FIFO columns on the west, policy table on the north, line-buffer pairs on the north and south of the east side), clock tree cells marked, routing not drawn.

## Targets and results

Figures come from these runs, each on the RTL of `65b5666` unless named: run 20 (placement on the new outline, flow of `e77a8cc`), run 21 (trees built by script, flow of `2aa6abb`, global routing from the same commit), run 22 (run 21's flow with the scan clock feed, `fed618b`), run 23 (run 22's flow with the scan chains reordered along the tree, `640a241`), run 24 (run 23's tree stage through global and detailed routing, flow of `6b4c8a2`; checks on its routed database with sign-off's extracted parasitics), run 27 (the second ECO round on run 26's routed layout, stage of `9b5b9e9`, finishing and checks of `10ec2c6`), run 28 (run 27's route finished with its patch wires and the threshold swap, flow of `fb7aedf`; sign-off's full run, hand-off views and the project's checks on its layout), run 12 (routed, RTL of `0a261e6`, flow of `9b332b1`, old outline), and `signoff run` on the RTL with the bench of `42cf1c1`. Estimated figures use wires estimated from placement with clock wires at M5. Runs are recorded in `runs/`.

| target | required | measured | run | state |
|---|---|---|---|---|
| core_clk setup, func and capture, SS, placed | -47 ps (5% of the period) | -44.9 ps (TNS -0.090 ns) | run 20, `make timing STAGE=3_place` | met at placement |
| rx_clk and cfg_clk setup, placed | -64 ps, -94 ps | rx_clk +325.5 ps, cfg_clk +260.7 ps | run 20 | met at placement |
| setup after the tree (estimated) | 0 ps | +1.01 ps | run 21, tree stage repair | met |
| hold after the tree (estimated) | 0 ps | func +4.03 ps after 4,832 hold cells (492 um²) with the chains reordered along the tree (run 23); -0.77 ps after 15,617 (1,593 um²) without (run 21); shift +0.92 ps after 177 more | runs 21, 23 | met in run 23 |
| setup after the tree's hold repair (estimated) | 0 ps | -7.82 ps at one cfg_clk to core_clk endpoint | run 23 | open by 8 ps |
| setup and hold at global route | 0 ps | setup -6.11 ps at one endpoint (TNS -0.015 ns), hold +4.07 ps, after a bounded repair and the buffer area step (run 24); run 21's unbounded repair stalled in hold at -14.6 ps | run 24, global-route stage | open by 6 ps, left to the ECO stage |
| setup and hold, routed, extracted | 0 ps | met in every mode and corner on run 28 (run 27's route finished with its patch wires, then the threshold swap): setup +18.6 ps at SS in func and +16.3 ps in capture, +138.8 ps at TT, +202.9 ps at FF, +391.8 ps in shift at SS; hold +15.6 ps at SS, +11.1 ps at TT and +2.1 ps at FF in func, +0.5 ps in capture at FF and +0.6 ps in shift at FF (the FIFO reset handshake end that missed by 0.6 ps in runs 26 and 27). Before the swap (run 27, sign-off's reports): setup -12.4 ps in capture and -10.0 ps in func at SS, hold -0.6 ps in shift at FF; before the ECO stage (run 24): setup -60.5 ps, hold -10.2 ps | run 28, sign-off's full run | met |
| slew and capacitance | Liberty and SDC limits | 190 pins over the slew limit at SS in every mode (58 at TT, 54 at FF) on 16 nets that the driver's threshold swap cannot mend: the `scan_mode` and `scan_in[15]` ports, an inverter already super-low with 27 loads (0.99 ns), BUFx2 fanout-tree cells and weak drivers of long single-load wires; 18 scan ports meet logic with no buffer; none over capacitance. The swap took 124 of run 27's 314 pins under the limit | run 28, sign-off's electrical group | open |
| clock insertion, core_clk | 350 ps | 429.4 ps func and 437.8 ps capture at SS (run 27); 430.9 and 439.2 ps in run 26, 431.4 and 439.7 ps in run 24; 386.4 ps estimated at the tree stage (run 21) | run 27, `make check-clock` on sign-off's SPEF | open by 79 ps |
| clock insertion, rx_clk | 350 ps | 270.6 ps func at SS, extracted | run 27 | met |
| clock insertion in shift, from the scan_clk pin | not limited by the project's clock check, which holds the rx_clk and core_clk pins to 350 ps | core 526.5 ps, rx 460.4 ps at SS with the scan clock feed (core 631.3 ps without it, run 21); skew 50.9 ps | run 22, `checks/clock/run.sh` | skew met; insertion not judged |
| clock skew, core with cfg | 80 ps | 102.0 ps at SS and 83.8 ps at FF in func (run 27); 102.5 and 83.8 ps in run 26; 62.1 ps estimated at the tree stage | run 27 | open |
| clock skew, rx | 80 ps | 40.0 ps at SS and 32.8 ps at FF, extracted | run 27 | met |
| clock pin slew | sign-off's limit (60 ps at TT) | worst 76.8 ps at SS (estimated); 14 of 48,060 core pins over 60 ps at TT on an earlier attempt of run 21; 139.2 ps routed on run 12 | run 21 | open |
| every clock pin driven | all | all | run 21, tree stage check | met |
| global routing | no overflow | 0 overflow, 31.18% of resources, 2,040,617 um (run 24, as run 23) | run 24 | met |
| detailed routing | no violation | run 27's route (0 router violations after 8 iterations, 1,698,528 um, 2,095,013 vias, 3 h 20 min on 14 threads), finished with its patch wires in run 28: sign-off's routing check finds 0 rule violations, 0 opens and 0 shorts (run 27's database without patches: 25,074 violations) | run 28, `signoff run --only routing` | met |
| memory of the flow | 48 GB, the machine's | router 48.4 GB resident at peak and 63.7 GB with what it had in swap, on 13 threads (run 24); the ECO stage 47.6 GB resident with up to 31.5 GB in swap, on 14 threads (run 27); every other step under 6 GB | run 24, run 27, `make stage-times` and the router's own sampling | open: the router does not fit without swap |
| sign-off | SIGNOFF PASS | run 28's layout, one full `signoff run --record` (`fb7aedf`): lock, size, structure, design, bench, placement, grid, coverage, equiv, lvs, crossings, gatesim, power, drc, ir, macros, parasitics, corners and slack pass (slack fails only on its pending row, which nothing under it failed and which is removed since); rebuilt passes with run 28's views (`--only rebuilt`); electrical (190 slew pins, 18 unbuffered scan ports), rtl (9,999 registers) and mutants (23 of 30) are open. The routing group had checked one strip and the timing audits (clocks, constrained, sdc, exceptions), goals and record had not ended when the run was stopped at landing, so the run gave no verdict line. A second full run was stopped after 2 h 1 min for lack of memory with the same results so far (slack 54 of 54). Alone, routing passes every item (`--only routing`), and mutants reach 24 of 30 with the bench of `db98bf7` (`--only bench,coverage,mutants --record`, which wrote `runs/signoff.csv`) | run 28 | open |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | all written by `make handoff` from run 28's layout with sign-off's SPEF (the LEF is unchanged since run 27); the six committed models are run 28's, of a layout that meets timing and misses the slew limit and the clock targets | run 28 | written; the layout is not signed off |
| timing-model check | within 2 ps or 2% of flat timing | every model of run 28's views against flat timing of its layout in its mode and corner: func, shift and capture at SS and FF all within 0.01 ps (3,090 to 3,356 figures each) | run 28, `make check-model` | met |
| throughput, beats, packets and lines per cycle | 0.995 each | 1.000, 1.000, 1.000 (the bench now fails below 0.995) | `signoff --only bench` | met |
| latency, first read to first payload request | 15 cycles | 13 (split at 54), 13 (104), 12 (128) | `checks/latency/run.sh` | met |
| testbench | 12 runs pass | 12 pass (18 of 18 items) | `signoff --only bench` | met |
| coverage | 90% of lines and branches | 99.29% of lines, 98.89% of branches | `signoff --only coverage` | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 with the bench of `db98bf7`, whose back-pressure test now gives record 33 one packet at a time with the write port stalled and catches the completion tracker's `added == 0` stuck at 1 (23 of 30 with the bench of `10ec2c6`); the request-queue survivor is proved unreachable (`tests/cases/formal/run.sh`), five others are argued in the design review | `signoff run --only bench,coverage,mutants` | open, listed in `signoff/pending` |
| scan chains | 16, within 5% | 16 of 2,974 to 2,975 flops, 2 lockup latches; shift simulation of the final netlist passes (3,231 cycles); the floorplan and scan check's 12 rules pass | run 28, `make check-final` and `make check-scan` on `6_final` | met |
| cells | about 50,000 after scan | 137,787 at synthesis with 47,608 flops; 151,191 placed with taps (run 20) | `make unit-sizes` | planned size corrected; listed in `signoff/pending` |
| utilization | 56%, at most one point below on the final layout | 55.98% after the second ECO round and the threshold swap, which keeps every cell's size (29,436 um² of cells and taps, runs 27 and 28); 55.90% after the first (run 26); 55.8% on the routed database before the ECO stage (run 24) | run 27, `make check-cells` on `6_final` | met |
| die area | at most 72,000 um² | 71,921 um² | `flow/floorplan.mk` | met |
| outline | 1.6:1 | 1.601:1 | `make check-floorplan` | met |
| SLVT share | at most 28% | 9.61% (14,723 cells) after the threshold swap; 9.01% before it (run 27) | run 28, `make check-cells` | met |
| static IR drop | 3% per rail | VDD 15.8 mV (2.26%), VSS 16.3 mV (2.33%) worst at TT with the workload's activity on the final netlist and the 120 bump points of `power.sources` | run 28, sign-off's power and ir groups | met |

## What is closed and what is open

Figures in this README come from commit `6b4c8a2` for run 24 (flow), `9b5b9e9` for run 27's ECO stage, `fb7aedf` for run 28's finishing, threshold swap, hand-off views, full sign-off run and checks, `cecda37` for run 26, `ab9d49f` and `0428f84` for run 29's mend stage (fourth and fifth attempts), `db98bf7` for the bench and mutants, and from the commits named in the runs table for the others. Synthesis keeps the RTL's array shapes since `235682c`, which no layout has yet.

Closed: the full RTL at size with a passing 12-run testbench, frozen at `65b5666`; the specification, interface note, integration notes and design review table; the Python reference model, the latency harness, the clock-controller and four-state checks; constraints for the three modes with a written reason for every exception; the outline for 56% with the floorplan, pins, grid and bump sources written by the same scripts; the flow from RTL to a routed layout with stitched scan chains, clock trees built by script, repair at placement, after the tree and after global routing, and a buffer area step that keeps the layout under the 56% ceiling; detailed routing of the frozen RTL with no violation reported by the router, before the ECO stage (run 24) and after it (run 27); setup and hold on the routed, extracted layout in every mode and corner, and a GDS that passes lvs and drc (run 28); the hand-off views with their model check (run 28); placed timing within the 5% target.

Open:

- 190 pins stay over the slew limit at SS (run 28) on 16 nets that a threshold swap of the driver cannot mend: the `scan_mode` and `scan_in[15]` ports, an inverter already super-low with 27 loads over 146 by 93 um (0.99 ns), BUFx2 fanout-tree cells and weak drivers of long single-load wires; 18 scan ports meet logic with no buffer between. The ECO stage's repair left them because the functional constraints hold the scan ports by case analysis (likely the resizer passes over nets held constant; not shown). The mend stage lifts that case analysis for its repair, buffers the 17 scan data and mode inputs, repairs every pin within a 15% slew margin (998 buffers in 568 nets and 75 cells resized, no pin over on estimated wires) and routed only the nets it changed with every other wire kept in its first five attempts (run 29, runs/29_mend.rst). The repair also broke hold at FF (54 ends, -44.3 ps): it sized up two HB4 hold cells for their slew inside the margin, so the stage now puts hold cells back and repairs hold in the functional mode before its route (40 hold buffers; no setup, hold or slew miss on estimated wires for the changed nets). Its fourth route (1,886 nets, 12 threads, the machine to itself) fell from 13,945 violations after the first iteration to 885 after the second, and then stopped in the third on DRT-1231, a flop's D pin without an access point, after 3 h 40 min of the stage and before it wrote a database; the router held the whole design (47.8 GB resident at peak, up to 28 GB in swap). The ECO stage had met that error twice and gone through after moving the flop, so the mend stage now moves the listed cells first and takes up a route that stops so (`987d493`). The fifth route (`0428f84`), with that flop moved, went through the same two iterations (14,025 and then 927 violations, 1 h 14 min and 1 h 19 min) and stopped at the same point on another scan flop's D pin after 3 h 17 min of the stage; the stage moved that flop and began the route again, which was stopped because it could not have ended within the working session. That flop is now listed too. Each such stop costs a whole route, and no log names the pin before the stop. Every route that kept wires (runs 25, 26 and these two) met such a stop and neither full route (runs 24 and 27) did, so the stage now takes every signal wire off and routes the whole block from its guides (`85ae843`, checked up to pin access, not routed). No layout has these repairs yet.
- Hold at FF is thin after the swap: +0.5 ps in capture, +0.6 ps in shift and +2.1 ps in func (run 28; +11.8 ps in func before it). The swap stage guards hold on its two-corner reading, which is more pessimistic than sign-off's (3.2 ps against 11.8 ps in func before the swap).
- Core clock insertion is 429.4 ps against 350 and core-with-cfg skew 102.0 ps against 80 on extracted wires at SS (runs 27 and 28, one tree; 431.4 and 102.9 ps in run 24); the tree was balanced on an M5 estimate that gave 386.4 and 62.1 ps. Four attempts have missed the insertion target: balancing single registers (run 10), one balancing pass (run 11), a strong buffer at each controller with larger clusters (trial before run 12), and the trees built by script (run 21). Balancing on routed wires is the next step.
- The router's footprint peaked at 63.7 GB (48.4 GB resident, the rest in the swap file) on 13 threads, above the machine's 48 GB (run 24), and the ECO stage's at 47.6 GB resident with 31.5 GB in swap (run 27); the mend stage's route of 1,886 nets took the same, 47.8 GB resident with up to 28 GB in swap (run 29). Three attempts missed: two allocator settings, and 8 threads instead of 13, which held 38.4 GB at 20% of the first iteration against 40.5 GB.
- `make signoff` cannot finish within six hours on this machine: by the stage times the flow takes 5 h 21 min through detailed routing alone (synthesis to placement 29 minutes in run 20, the tree stage 34, global routing with its repair and area step 55, detailed routing 202 in run 24), and the ECO stage about four hours more (run 27), the mend stage over 3 h 17 min with its route (run 29, fourth and fifth attempts, neither finished), then the threshold swap (30 minutes in three sessions, run 28) and finishing (21 minutes) before the sign-off run (over 3 h 25 min on 8 jobs without ending). Its timing audits alone take about 2 h 40 min on run 28's layout (`--only bench,goals,clocks,constrained,sdc,exceptions -j 8` at `0428f84`: extraction and the nine timing sessions, two at a time, 42 minutes, then the audits at SS, two at a time, 55 minutes for shift and 63 for func; capture's began after shift's and the run was stopped at landing, so it gave no line for the audited checks). Run 28's layout was made by the committed flow in pieces (runs 24 to 28), not by one `make signoff`.
- The timing models are written for the specification's port driver (BUFx4, 5 fF); with a weaker driver they are no longer exact (up to 8 ps in func and 15 ps in shift at SS with BUFx2 and 10 fF on run 24), which the integration notes state.
- Clock pins over 60 ps of slew at TT remain behind clock-gate copies; in shift, the clocks come from a scan clock feed that adds about 143 ps before the controllers (run 22).
- The rtl check finds 9,999 registers whose next states differ from the RTL in random cycles (runs 26 to 28, one netlist). Synthesis regrouped two-dimensional arrays, so registers of one name are other bits in the RTL and the netlist; synthesis keeps the arrays' shapes since `235682c` (a full synthesis of the frozen RTL keeps `lines[0..63][0..8]`, 137,133 cells against 137,787), but no layout has that netlist yet.
- The gate-level bench's scan reset check now judges the rx reset after the capture pulses and holds the port checks off in test mode (`10ec2c6`), since in shift the final netlist's chains move every flop. On a scan netlist the check is weaker than on the RTL: the value that tready holds before capture comes from the chain.
- Mutants miss the 26-of-30 bar: 24 caught with the bench of `db98bf7` (`signoff run --only bench,coverage,mutants`). Its back-pressure test now holds records 0 to 32 behind an open header line and sends one packet at a time on record 33, from a MAC at half the core rate with the write port stalled whenever it runs dry, which catches the completion tracker's `added == 0` stuck at 1 in record 33 (mutant 26); sign-off's seed 1 had left it alive with the bench of `10ec2c6`. The six survivors are those left after three rounds of tests. The request-queue survivor is proved unreachable by induction (`tests/cases/formal/run.sh`); that script fails because the proof for the completion tracker's survivor is still undecided after 40 minutes (a property-directed run of the same check, `abc pdr`, was undecided after two hours). The other survivors are argued in the design review (row 28), and two of them act only on a line-buffer bank that the line credit keeps from filling. Which packet lengths of the new phase catch mutant 26 (8 and 15 beats in seeds 1 to 8) follows the write port's stall pattern, so every length from 4 to 18 beats is sent.
- The bench judges each domain only from its first entry into reset (design review, row 29). It toggles `scan_clk` in functional mode, which the integration rules forbid; harmless on the RTL.
- The planned size of about 50,000 cells does not hold (specification, Units). The locked planned size of 100,000 cells also differs from the requirements' 50,000; `signoff/pending` lists it.
- The CI misses its 20-minute aim: its run on `0428f84` took 2,005 s. Run apart on this machine at `865267f`, each of its two parts fits: the function step (lock, design, bench, coverage and mutants under sign-off on six jobs) took 810 s, and the flow part 1,074 s (synthesis and global placement 677 s, of which Yosys took 5 min 46 s and global placement 2 min 26 s; the floorplan and scan check 11 s; the early sign-off run 386 s). Where the rest of the 2,005 s goes, side by side or in the CI's own setup, was not measured, and no change has been tried.
- Release 1.0 has not been made, since no layout has been built end to end by one run of the committed flow: run 28's layout comes from runs 24 to 28 in pieces. No full `signoff run --record` has ended: the first on run 28 was stopped after about 3 h 25 min and the second after 2 h 1 min, neither with a verdict line. `runs/signoff.csv` holds only the bench figures, written by the `--only bench,coverage,mutants --record` run, so the record check has compared no layout figure yet.

## Building

Tools needed on the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/kithara_hse.toml` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the CI: testbench, coverage and mutants under sign-off (beside the flow), flow through global placement, floorplan and scan check, early sign-off run |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make route`, `make finish` | flow stages, each saving its database under `build/kithara_hse`; a stage is redone when the content of its inputs changes |
| `make signoff` | the whole flow to GDS with the ECO, mend and threshold swap stages, the hand-off views, then `signoff run` and the project's own checks of the final layout |
| `make timing STAGE=3_place` | timing in every mode on a stage's database |
| `make check-clock-pins STAGE=4_cts` | every clock gate and register has a driven clock input (also run at the end of the tree stage) |
| `make handoff` | the hand-off views of the final layout: GDS, LEF, netlist, SPEF, and Liberty and SDC for each mode and corner |
| `make check-model` | each timing model of the hand-off against flat timing of the layout in its mode and corner |
| `make eco` | the ECO stage on the routed database (`make finish` runs it) |
| `make mend` | port buffers and slew repair with the scan ports free on the ECO stage's database, and a new route of only the nets it changes (`make finish` runs it) |
| `make vt` | the threshold swap on the mend stage's database, one session a mode, no routing (`make finish` runs it) |
| `make stage-times` | elapsed time and peak memory of every flow step that has run (also printed at the end of `make signoff`) |
| `make unit-sizes` | cells, flops, buffers and area of each unit, on the synthesized netlist or `UNITS_STAGE` |
| `make picture STAGE=5_route` | the layout picture of one stage's database |
| `make early` | `signoff run --early` on the placed database |
| `python3 checks/occ/run_occ.py` | clock-controller simulation |
| `python3 checks/xprop/run_xprop.py` | four-state run after reset |
| `checks/latency/run.sh` | latency from the first FIFO read to the first payload write request |
| `python3 -m unittest model.test_model` | reference model tests |

The design is one flat level, so the sign-off timing is the flat timing.

## Layout of the repository

`rtl/` RTL, one module per file. `models/` behavioural models of the three macros. `tb/` testbench. `model/` reference model. `tests/cases/` cases the project writes, with their generator. `constraints/` SDC by mode, clock and interface. `flow/` ORFS configuration and hook scripts. `signoff/` sign-off configuration and the locked limits. `checks/` the project's own checks. `doc/` specification, interface note, unit interfaces, integration notes and design review. `views/` the abstract and timing models handed to chip integration, written by `make handoff`. `runs/` run table and records.
