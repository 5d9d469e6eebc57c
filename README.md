# Kithara-HSE

Kithara-HSE is the receive header-split and stash engine of one 400G NIC port. It takes 512-bit AXI4-Stream beats from the MAC through a dual-clock FIFO, parses the L2, L3, L4 and VXLAN inner headers within the first 128 bytes, splits each packet into a header part and a payload part by a per-queue policy table, packs the headers of one queue into shared 64-byte lines, places payload at its buffer's line offset, and releases a 128-bit completion once every line of the packet has left on the write-request port. It is written in SystemVerilog for ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros, and built with OpenROAD-flow-scripts.

The design is **not signed off**. The RTL is frozen at commit `65b5666` (specification, RTL freeze). The outline was derived again for 56% utilization within the 72,000 um² die goal: core 333.72 x 208.44 um, die 338.04 x 212.76 um (71,921 um²). Run 24 is the first routed layout of the frozen RTL on this outline: detailed routing left no violation and the routed database holds 55.8% utilization, but it misses setup by 60.5 ps and the slew limit on 2,671 pins at SS, and its core clock tree misses the insertion and skew targets on extracted wires (431.4 ps, 102.9 ps). The ECO stage's repair on it reaches +0.45 ps setup and +5.01 ps hold on estimated wires with 588 buffers (run 25). Its route is a full route of the block, about three and a half hours on 14 threads with the router over the machine's 48 GB. Run 25's route left 210 of the repair's nets open; run 26 took up its placed database with those nets made again and routed every net, but the route stalled at 9,253 violations, so the layout of run 26, with its GDS, is not a clean final layout. After that one round the stage's own extraction gives setup -18.9 ps at SS on 46 endpoints, hold met, and 1,890 pins over the slew limit; sign-off's timing reports agree on setup and find one hold miss of 0.4 ps in shift at FF (runs/26_eco.rst). The stage now routes every net again from its guides and stops on any violation left; no run has tried it yet.

![Layout of run 26 after the ECO stage](doc/layout.png)

The picture is run 26's final database after one round of the ECO stage (`make picture STAGE=6_final`): cells coloured by unit, macros outlined (FIFO columns on the west, policy table on the north, line-buffer pairs on the north and south of the east side), clock tree cells marked, routing not drawn. That layout still holds 9,253 routing violations.

## Targets and results

Figures come from these runs, each on the RTL of `65b5666` unless named: run 20 (placement on the new outline, flow of `e77a8cc`), run 21 (trees built by script, flow of `2aa6abb`, global routing from the same commit), run 22 (run 21's flow with the scan clock feed, `fed618b`), run 23 (run 22's flow with the scan chains reordered along the tree, `640a241`), run 24 (run 23's tree stage through global and detailed routing, flow of `6b4c8a2`; checks on its routed database with sign-off's extracted parasitics), run 12 (routed, RTL of `0a261e6`, flow of `9b332b1`, old outline), and `signoff run` on the RTL with the bench of `42cf1c1`. Estimated figures use wires estimated from placement with clock wires at M5. Runs are recorded in `runs/`.

| target | required | measured | run | state |
|---|---|---|---|---|
| core_clk setup, func and capture, SS, placed | -47 ps (5% of the period) | -44.9 ps (TNS -0.090 ns) | run 20, `make timing STAGE=3_place` | met at placement |
| rx_clk and cfg_clk setup, placed | -64 ps, -94 ps | rx_clk +325.5 ps, cfg_clk +260.7 ps | run 20 | met at placement |
| setup after the tree (estimated) | 0 ps | +1.01 ps | run 21, tree stage repair | met |
| hold after the tree (estimated) | 0 ps | func +4.03 ps after 4,832 hold cells (492 um²) with the chains reordered along the tree (run 23); -0.77 ps after 15,617 (1,593 um²) without (run 21); shift +0.92 ps after 177 more | runs 21, 23 | met in run 23 |
| setup after the tree's hold repair (estimated) | 0 ps | -7.82 ps at one cfg_clk to core_clk endpoint | run 23 | open by 8 ps |
| setup and hold at global route | 0 ps | setup -6.11 ps at one endpoint (TNS -0.015 ns), hold +4.07 ps, after a bounded repair and the buffer area step (run 24); run 21's unbounded repair stalled in hold at -14.6 ps | run 24, global-route stage | open by 6 ps, left to the ECO stage |
| setup and hold, routed, extracted | 0 ps | after one ECO round (run 26): setup -18.9 ps at SS in func and capture (46 endpoints, TNS -0.31 ns, the stage's own extraction and sign-off's reports agree), +138.2 ps at TT, +201.7 ps at FF, +391.7 ps in shift at SS; hold +16.0 ps at SS, +10.6 ps at TT and +2.5 ps at FF in func, +16.0 ps in shift and capture at SS, and -0.4 ps in shift at FF on one endpoint (the FIFO reset handshake's rx-side synchronizer first stage). Before it: setup -60.5 ps, hold -10.2 ps in shift at FF (run 24) | run 26, sign-off's timing reports (`--only slack` group, reports read before the group ended; capture at FF and shift at TT not yet read) | open by 19 ps (setup) and 0.4 ps (hold) |
| slew and capacitance | Liberty and SDC limits | 1,890 pins over the slew limit at SS in func (1,362 at TT, 1,321 at FF), 1,272 of them test-enable inputs of split clock-gate copies (up to 2.12 ns against 320 ps) and 227 other scan-enable inputs; none over capacitance. The tree stage now buffers those enable nets (`flow/enable_trees.tcl`), not yet in a routed run | run 26, sign-off's func reports | open |
| clock insertion, core_clk | 350 ps | 430.9 ps func and 439.2 ps capture at SS after one ECO round (run 26); 431.4 ps func and 439.7 ps capture at SS before it (run 24); 386.4 ps estimated at the tree stage (run 21) | runs 26 and 24, `make check-clock` on sign-off's SPEF | open by 81 ps |
| clock insertion, rx_clk | 350 ps | 270.4 ps func at SS, extracted | run 26 | met |
| clock insertion in shift, from the scan_clk pin | not limited by the project's clock check, which holds the rx_clk and core_clk pins to 350 ps | core 526.5 ps, rx 460.4 ps at SS with the scan clock feed (core 631.3 ps without it, run 21); skew 50.9 ps | run 22, `checks/clock/run.sh` | skew met; insertion not judged |
| clock skew, core with cfg | 80 ps | 102.5 ps at SS and 83.8 ps at FF in func after one ECO round (run 26); 102.9 ps at SS and 84.7 ps at FF before it (run 24); 62.1 ps estimated at the tree stage | runs 26 and 24 | open |
| clock skew, rx | 80 ps | 39.8 ps at SS, extracted | run 26 | met |
| clock pin slew | sign-off's limit (60 ps at TT) | worst 76.8 ps at SS (estimated); 14 of 48,060 core pins over 60 ps at TT on an earlier attempt of run 21; 139.2 ps routed on run 12 | run 21 | open |
| every clock pin driven | all | all | run 21, tree stage check | met |
| global routing | no overflow | 0 overflow, 31.18% of resources, 2,040,617 um (run 24, as run 23) | run 24 | met |
| detailed routing | no violation | 0 violations after 8 iterations, 1,692,547 um, 2,080,829 vias, 3 h 22 min on 13 threads (run 24); the ECO stage's route stalled at 9,253 violations after 21 iterations, 1,691,879 um (run 26) | runs 24, 26 | met before the ECO stage; open after it |
| memory of the flow | 48 GB, the machine's | router 48.4 GB resident at peak and 63.7 GB with what it had in swap, on 13 threads (run 24); the ECO stage's route 48.8 GB resident with up to 27.2 GB in swap, on 14 threads (run 26); every other step under 6 GB | run 24, `make stage-times` and the router's own sampling | open: the router does not fit without swap |
| sign-off | SIGNOFF PASS | on run 26's layout, groups run with `--only`: placement, grid, macros and size pass; structure, equiv and crossings pass but for run 12's pending rows, now removed; lvs fails on 45 database shapes missing from the GDS; the slack group's reports give the setup and hold figures above; gatesim passes 23 of 24 items, the final netlist failing the reset_all test from every start, and rtl finds 9,999 registers whose next states differ from the RTL in random cycles (both open, causes not looked for); routing, drc, the timing audits, power and ir had not ended when this was written. Run 12 is the only layout on which every check has run (runs/12_first_gds.rst) | runs 26, 12 | open |
| hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC | all written by `make handoff` from run 26's layout; the committed LEF and six models are run 26's, of a layout that still has routing violations | run 26 | open until a clean final layout |
| timing-model check | within 2 ps or 2% of flat timing | every model of run 26's views against flat timing of its layout in its mode and corner: func, shift and capture at SS and FF all within 0.01 ps (3,090 to 3,356 figures each, largest +0.01 ps at cfg_rst_n setup in shift at FF) | run 26, `make check-model` | met on run 26's layout |
| throughput, beats, packets and lines per cycle | 0.995 each | 1.000, 1.000, 1.000 (the bench now fails below 0.995) | `signoff --only bench` | met |
| latency, first read to first payload request | 15 cycles | 13 (split at 54), 13 (104), 12 (128) | `checks/latency/run.sh` | met |
| testbench | 12 runs pass | 12 pass (18 of 18 items) | `signoff --only bench` | met |
| coverage | 90% of lines and branches | 99.29% of lines, 98.89% of branches | `signoff --only coverage` | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 17 of 20; the request-queue survivor is proved unreachable (`tests/cases/formal/run.sh`), the other five are argued in the design review | `signoff --only mutants` | open after three rounds of tests, listed in `signoff/pending` |
| scan chains | 16, within 5% | 16 of 2,974 to 2,975 flops, 2 lockup latches; shift simulation of the final netlist passes (3,231 cycles); the floorplan and scan check's 12 rules pass | run 26, `make check-final` and `make check-scan` on `6_final` | met |
| cells | about 50,000 after scan | 137,787 at synthesis with 47,608 flops; 151,191 placed with taps (run 20) | `make unit-sizes` | planned size corrected; listed in `signoff/pending` |
| utilization | 56%, at most one point below on the final layout | 55.90% after one ECO round (29,382 um² of cells and taps, run 26); 55.8% on the routed database before it (run 24); 56.19% after repair at global route, brought back by taking 4,921 placement repair buffers down in size | run 26, `make check-cells` on `6_final` | met |
| die area | at most 72,000 um² | 71,921 um² | `flow/floorplan.mk` | met |
| outline | 1.6:1 | 1.601:1 | `make check-floorplan` | met |
| SLVT share | at most 28% | 9.03% (13,797 cells) after one ECO round | run 26, `make check-cells` | met |
| static IR drop | 3% per rail | not judged: no routed layout of the frozen RTL | | open |

## What is closed and what is open

Figures in this README come from commit `6b4c8a2` for run 24 (flow), `1e2300b` for run 25 (ECO stage), `cecda37` for run 26 (ECO stage taken up at the detailed route; its finishing, hand-off views, sign-off groups and checks ran with the checks and constraints of that commit), and from the commits named in the runs table for the others.

Closed: the full RTL at size with a passing 12-run testbench, frozen at `65b5666`; the specification, interface note, integration notes and design review table; the Python reference model, the latency harness, the clock-controller and four-state checks; constraints for the three modes with a written reason for every exception; the outline for 56% with the floorplan, pins, grid and bump sources written by the same scripts; the flow from RTL to a routed layout with stitched scan chains, clock trees built by script, repair at placement, after the tree and after global routing, and a buffer area step that keeps the layout under the 56% ceiling; detailed routing of the frozen RTL with no violation (run 24); placed timing within the 5% target.

Open:

- After one ECO round setup misses by 18.9 ps at SS on 46 endpoints and 1,890 pins are over the slew limit (run 26); hold is met. The round's route stalled at 9,253 violations, most of them on nets that had kept their wires from run 24, so run 26 is not a clean layout. The stage now takes every wire off before its route and stops on any violation left (`9e26365`); no run has tried it. Each round's route is a full route of the block (about three and a half hours on 14 threads), so a second round for the last 19 ps costs as much again.
- 1,272 of the slew misses are test-enable inputs of split clock-gate copies, which run 24's tree stage hung on the scan-enable fanout leaf of their gate (up to 2.12 ns against 320 ps). The tree stage now puts buffer trees on those nets before its slew repair (`flow/enable_trees.tcl`, `d2687f8`); on run 24's tree database that takes every test-enable pin under the limit, but no run has taken it through routing yet.
- Core clock insertion is 430.9 ps against 350 and core-with-cfg skew 102.5 ps against 80 on extracted wires at SS (run 26; 431.4 and 102.9 ps in run 24); the tree was balanced on an M5 estimate that gave 386.4 and 62.1 ps. Four attempts have missed the insertion target: balancing single registers (run 10), one balancing pass (run 11), a strong buffer at each controller with larger clusters (trial before run 12), and the trees built by script (run 21). Balancing on routed wires is the next step.
- The router's footprint peaked at 63.7 GB (48.4 GB resident, the rest in the swap file) on 13 threads, above the machine's 48 GB (run 24). Three attempts missed: two allocator settings, and 8 threads instead of 13, which held 38.4 GB at 20% of the first iteration against 40.5 GB.
- `make signoff` cannot finish within six hours on this machine: by the stage times the flow takes 5 h 21 min through detailed routing alone (synthesis to placement 29 minutes in run 20, the tree stage 34, global routing with its repair and area step 55, detailed routing 202 in run 24), before the ECO stage, finishing and the sign-off run. The router is the largest part, and the ECO stage's incremental route takes about as long again (run 25).
- Clock pins over 60 ps of slew at TT remain behind clock-gate copies; in shift, the clocks come from a scan clock feed that adds about 143 ps before the controllers (run 22).
- The committed hand-off views are run 26's, of a layout with routing violations, and the GDS of that layout misses 45 wires, vias or pins of its database (sign-off's lvs). The models are written for the specification's port driver (BUFx4, 5 fF) and agree with flat timing of run 26's layout within 0.01 ps in every mode and corner that was run. With a weaker driver they are no longer exact (up to 8 ps in func and 15 ps in shift at SS with BUFx2 and 10 fF on run 24), which the integration notes state.
- Mutants miss the 26-of-30 bar (24 caught) after three rounds of tests. The request-queue survivor is proved unreachable by induction (`tests/cases/formal/run.sh`); that script fails because the proof for the completion tracker's survivor is still undecided after 40 minutes. The other survivors are argued in the design review (row 28), and two of them act only on a line-buffer bank that the line credit keeps from filling.
- The bench judges each domain only from its first entry into reset (design review, row 29).
- The planned size of about 50,000 cells does not hold (specification, Units). The locked planned size of 100,000 cells also differs from the requirements' 50,000; `signoff/pending` lists it.
- No full `signoff run` of the frozen RTL and no `--record` run: on run 26's layout the sign-off groups were run one by one with `--only` (layout, logic and timing side by side), and those that had not ended when this was written are named in the sign-off row above; release 1.0 has not been made, since no layout built by the committed flow end to end exists.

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
| `make picture STAGE=5_route` | the layout picture of one stage's database |
| `make early` | `signoff run --early` on the placed database |
| `python3 checks/occ/run_occ.py` | clock-controller simulation |
| `python3 checks/xprop/run_xprop.py` | four-state run after reset |
| `checks/latency/run.sh` | latency from the first FIFO read to the first payload write request |
| `python3 -m unittest model.test_model` | reference model tests |

The design is one flat level, so the sign-off timing is the flat timing.

## Layout of the repository

`rtl/` RTL, one module per file. `models/` behavioural models of the three macros. `tb/` testbench. `model/` reference model. `tests/cases/` cases the project writes, with their generator. `constraints/` SDC by mode, clock and interface. `flow/` ORFS configuration and hook scripts. `signoff/` sign-off configuration and the locked limits. `checks/` the project's own checks. `doc/` specification, interface note, unit interfaces, integration notes and design review. `views/` the abstract and timing models handed to chip integration, written by `make handoff`. `runs/` run table and records.
