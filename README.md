# Kithara-HSE

Kithara-HSE is the receive header-split and stash engine of one 400G NIC port. It takes 512-bit AXI4-Stream beats from the MAC through a dual-clock FIFO, parses the L2, L3, L4 and VXLAN inner headers within the first 128 bytes, splits each packet into a header part and a payload part by a per-queue policy table, packs the headers of one queue into shared 64-byte lines, places payload at its buffer's line offset, and releases a 128-bit completion once every line of the packet has left on the write-request port. It is written in SystemVerilog for ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros, and built with OpenROAD-flow-scripts.

The design is **not signed off**. The RTL is frozen at commit `65b5666` (specification, RTL freeze). The outline was derived again for 56% utilization within the 72,000 um² die goal: core 333.72 x 208.44 um, die 338.04 x 212.76 um (71,921 um²). On it, run 20 placed the design within the 5% timing target, and run 21 built clock trees by script that meet the skew target in every mode and cut the core insertion from 507 to 395 ps, still over 350. Run 21 reached global routing with no overflow; no layout of the frozen RTL is routed in detail yet. Run 12, of an earlier RTL and outline, is the only routed database and GDS, and the whole sign-off has been run on it.

![Layout of run 21 after the tree stage](doc/layout.png)

The picture is run 21's database after the tree stage (`make picture STAGE=4_cts`): cells coloured by unit, macros outlined (FIFO columns on the west, policy table on the north, line-buffer pairs on the north and south of the east side), clock tree cells marked, routing not drawn.

## Targets and results

Figures come from these runs, each on the RTL of `65b5666` unless named: run 20 (placement on the new outline, flow of `e77a8cc`), run 21 (trees built by script, flow of `2aa6abb`, global routing from the same commit), run 22 (run 21's flow with the scan clock feed, `fed618b`), run 23 (run 22's flow with the scan chains reordered along the tree, `640a241`), run 12 (routed, RTL of `0a261e6`, flow of `9b332b1`, old outline), and `signoff run` on the RTL with the bench of `42cf1c1`. Estimated figures use wires estimated from placement with clock wires at M5. Runs are recorded in `runs/`.

| target | required | measured | run | state |
|---|---|---|---|---|
| core_clk setup, func and capture, SS, placed | -47 ps (5% of the period) | -44.9 ps (TNS -0.090 ns) | run 20, `make timing STAGE=3_place` | met at placement |
| rx_clk and cfg_clk setup, placed | -64 ps, -94 ps | rx_clk +325.5 ps, cfg_clk +260.7 ps | run 20 | met at placement |
| setup after the tree (estimated) | 0 ps | +1.01 ps | run 21, tree stage repair | met |
| hold after the tree (estimated) | 0 ps | func +4.03 ps after 4,832 hold cells (492 um²) with the chains reordered along the tree (run 23); -0.77 ps after 15,617 (1,593 um²) without (run 21); shift +0.92 ps after 177 more | runs 21, 23 | met in run 23 |
| setup after the tree's hold repair (estimated) | 0 ps | -7.82 ps at one cfg_clk to core_clk endpoint | run 23 | open by 8 ps |
| setup and hold at global route | 0 ps | setup -15.6 ps at one endpoint after repair; hold from -26.1 ps (TNS -2.80 ns) to -14.6 ps (TNS -0.137 ns), where repair stalled for 1,200 passes and was stopped | run 21 | open |
| setup and hold, routed, extracted | 0 ps | func -907.8 ps at SS, hold -82.7 ps at FF, no repair | run 12, `signoff` slack | open |
| slew and capacitance | Liberty and SDC limits | 6,921 pins over the slew limit at SS, 27 over capacitance | run 12, `signoff` electrical | open |
| clock insertion, core_clk | 350 ps | 386.4 ps func, 394.5 ps capture at SS (estimated); 478.8 / 507.2 with the previous tree on the same placement | run 21, `checks/clock/run.sh` | open by 44 ps |
| clock insertion, rx_clk | 350 ps | 286.7 ps func, 294.1 ps capture at SS (estimated) | run 21 | met |
| clock insertion in shift, from the scan_clk pin | not limited by the project's clock check, which holds the rx_clk and core_clk pins to 350 ps | core 526.5 ps, rx 460.4 ps at SS with the scan clock feed (core 631.3 ps without it, run 21); skew 50.9 ps | run 22, `checks/clock/run.sh` | skew met; insertion not judged |
| clock skew, core with cfg | 80 ps | at most 62.1 ps in every mode at SS and FF (estimated) | run 21 | met, not yet routed |
| clock skew, rx | 80 ps | 51.1 ps at SS (estimated) | run 21 | met, not yet routed |
| clock pin slew | sign-off's limit (60 ps at TT) | worst 76.8 ps at SS (estimated); 14 of 48,060 core pins over 60 ps at TT on an earlier attempt of run 21; 139.2 ps routed on run 12 | run 21 | open |
| every clock pin driven | all | all | run 21, tree stage check | met |
| global routing | no overflow | 0 overflow, 31.18% of resources, 2,040,617 um with the reordered chains (run 23); 28.77%, 1,902,082 um without (run 21) | runs 21, 23 | met |
| detailed routing | no violation | not run on the frozen RTL; run 12 left 1 violation after 3 h 56 min at 45.5 GB resident | run 12 | open |
| sign-off | SIGNOFF PASS | every check run on run 12 (runs/12_first_gds.rst); early sign-off passes on run 20's placement | runs 12, 20 | open |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | written by `make handoff`; the committed LEF and models are run 12's | run 12 | open until the final layout |
| timing-model check | within 2 ps or 2% of flat timing | fails on run 12's models: the earliest clock-to-output is 14 to 73 ps late, reset ports differ by up to 366 ps | run 12, `make check-model` | open |
| throughput, beats, packets and lines per cycle | 0.995 each | 1.000, 1.000, 1.000 (the bench now fails below 0.995) | `signoff --only bench` | met |
| latency, first read to first payload request | 15 cycles | 13 (split at 54), 13 (104), 12 (128) | `checks/latency/run.sh` | met |
| testbench | 12 runs pass | 12 pass (18 of 18 items) | `signoff --only bench` | met |
| coverage | 90% of lines and branches | 99.29% of lines, 98.89% of branches | `signoff --only coverage` | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20 | `signoff --only mutants` | open, listed in `signoff/pending` |
| scan chains | 16, within 5% | 16 of 2,974 to 2,975 flops, 2 lockup latches | run 20, `make check-floorplan` | met at placement |
| cells | about 50,000 after scan | 137,787 at synthesis with 47,608 flops; 151,191 placed with taps (run 20) | `make unit-sizes` | planned size corrected; listed in `signoff/pending` |
| utilization | 56%, at most one point below on the final layout | 56.0% after the tree stage (29,440 um² of cells and taps) with the chains reordered (run 23); 57.6% without (run 22); 57.9% with the previous tree (run 20) | runs 20, 22, 23 | on the ceiling before routing |
| die area | at most 72,000 um² | 71,921 um² | `flow/floorplan.mk` | met |
| outline | 1.6:1 | 1.601:1 | `make check-floorplan` | met |
| SLVT share | at most 28% | 7.0% placed (run 14); 10.09% routed (run 12) | `make check-cells` | met |
| static IR drop | 3% per rail | not judged: no routed layout of the frozen RTL | | open |

## What is closed and what is open

Closed: the full RTL at size with a passing 12-run testbench, frozen at `65b5666`; the specification, interface note, integration notes and design review table; the Python reference model, the latency harness, the clock-controller and four-state checks; constraints for the three modes with a written reason for every exception; the outline for 56% with the floorplan, pins, grid and bump sources written by the same scripts; the flow from RTL to GDS with stitched scan chains, clock trees built by script, repair at placement, after the tree and after global routing, an ECO stage between routing and finishing, and the hand-off views with a timing-model check; placed timing within the 5% target and clock skew within 80 ps in every mode (estimated).

Open:

- No routed database has the frozen RTL. Detailed routing of a block this size took 3 h 56 min and 45.5 GB resident on 12 threads (run 12), which the machine held only with a swap file; the machine that rebuilds the release has 48 GB and no swap file. Whether the router's memory follows its thread count has not been measured on this design.
- Core clock insertion is 386 to 395 ps against 350 (run 21, estimated). The tree now passes 10 cells from pin to flop (11 before), and each level costs 30 to 45 ps of cell and 7 to 19 ps of M5 wire over the 375 um from the north-middle pin to the far corners. Four attempts have missed it: balancing single registers (run 10), one balancing pass (run 11), a strong buffer at each controller with larger clusters (trial before run 12), and the trees built by script (run 21).
- Utilization is 56.0% after the tree stage (run 23), the ceiling itself, so any cell that routing repair or the ECO adds takes the layout over it. Reordering the scan chains along the tree cut hold cells from 15,616 to 4,832 and tripled the chain wire (73 to 211 mm), which global routing carries with no overflow at 31.18% of the resources (run 23). The remaining hold cells sit mostly on functional data inputs.
- Clock pins over 60 ps of slew at TT remain behind clock-gate copies; in shift, the clocks come from a scan clock feed that adds about 143 ps before the controllers (run 22).
- The ECO stage repaired run 12's routed database but its detailed routing was stopped at a 30 GB cap, so no ECO round has completed.
- The committed hand-off views are run 12's, and the timing-model check fails on them (earliest clock-to-output, reset ports, the shift clock port); `signoff/pending` lists rebuilt.
- Mutants miss the 26-of-30 bar (24 caught). Four survivors sit in logic that cannot change an output (design review, row 28); two act only on a full line-buffer bank, which the line credit keeps from filling (bank 1 peaked at 45 of 64 rows).
- The bench judges each domain only from its first entry into reset (design review, row 29).
- The planned size of about 50,000 cells does not hold (specification, Units). The locked planned size of 100,000 cells also differs from the requirements' 50,000; `signoff/pending` lists it.
- `make signoff` has not been run end to end in one command, and no run has been recorded with `signoff run --record`.

## Building

Tools needed on the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/kithara_hse.toml` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the CI: testbench, coverage and mutants under sign-off (beside the flow), flow through global placement, floorplan and scan check, early sign-off run |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make route`, `make finish` | flow stages, each saving its database under `build/kithara_hse`; a stage is redone when the content of its inputs changes |
| `make signoff` | the whole flow to GDS with the ECO stage, the hand-off views, then `signoff run` and the project's own checks of the final layout |
| `make timing STAGE=3_place` | timing in every mode on a stage's database |
| `make check-clock-pins STAGE=4_cts` | every clock gate and register has a driven clock input (also run at the end of the tree stage) |
| `make handoff` | the hand-off views of the final layout: GDS, LEF, netlist, SPEF, and Liberty and SDC for each mode and corner |
| `make check-model` | each timing model of the hand-off against flat timing of the layout in its mode and corner |
| `make eco` | the ECO stage on the routed database (`make finish` runs it) |
| `make stage-times` | elapsed time and peak memory of every flow step that has run (also printed at the end of `make signoff`) |
| `make unit-sizes` | cells, flops, buffers and area of each unit, on the synthesized netlist or `UNITS_STAGE` |
| `make picture STAGE=4_cts` | the layout picture of one stage's database |
| `make early` | `signoff run --early` on the placed database |
| `python3 checks/occ/run_occ.py` | clock-controller simulation |
| `python3 checks/xprop/run_xprop.py` | four-state run after reset |
| `checks/latency/run.sh` | latency from the first FIFO read to the first payload write request |
| `python3 -m unittest model.test_model` | reference model tests |

The design is one flat level, so the sign-off timing is the flat timing.

## Layout of the repository

`rtl/` RTL, one module per file. `models/` behavioural models of the three macros. `tb/` testbench. `model/` reference model. `tests/cases/` cases the project writes, with their generator. `constraints/` SDC by mode, clock and interface. `flow/` ORFS configuration and hook scripts. `signoff/` sign-off configuration and the locked limits. `checks/` the project's own checks. `doc/` specification, interface note, unit interfaces, integration notes and design review. `views/` the abstract and timing models handed to chip integration, written by `make handoff`. `runs/` run table and records.
