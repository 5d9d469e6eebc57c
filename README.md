# Kithara-HSE

Kithara-HSE is the receive header-split and stash engine of one 400G NIC port. It takes 512-bit AXI4-Stream beats from the MAC through a dual-clock FIFO, parses the L2, L3, L4 and VXLAN inner headers within the first 128 bytes, splits each packet into a header part and a payload part by a per-queue policy table, packs the headers of one queue into shared 64-byte lines, places payload at its buffer's line offset, and releases a 128-bit completion once every line of the packet has left on the write-request port. It is written in SystemVerilog for ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros, and built with OpenROAD-flow-scripts.

The design is **not signed off**. Run 12 took the run-11 clock tree through global and detailed routing to a GDS, with no setup or hold repair, and ran the whole sign-off on it. The RTL is frozen at commit `65b5666` (specification, RTL freeze); its placement is run 13. Placed core timing still misses its target, and the routed run shows a tree defect that left 48 registers without a clock.

![Routed layout](doc/layout.png)

The picture is the routed layout of run 12 in `runs/` (`make picture STAGE=6_final`; macros outlined: FIFO columns on the west, policy table on the north, line-buffer pairs on the north and south of the east side).

## Targets and results

Routed figures come from run 12 (RTL of `0a261e6`, flow of `9b332b1`), placed timing from run 13 (RTL of `65b5666`), function figures from `signoff run` on the RTL of `65b5666` with the bench of `e31ee78`. Runs are recorded in `runs/`.

| target | required | measured | run | state |
|---|---|---|---|---|
| core_clk setup, func and capture, SS, placed | -47 ps (5% of the period) | -343.2 ps (TNS -62.4 ns); run 11 -435.9 ps (TNS -317 ns) | runs/13_record_flags.rst | open |
| rx_clk and cfg_clk setup, placed | -64 ps, -94 ps | rx_clk +336.7 ps, cfg_clk +271.3 ps (func) | run 13 | met at placement |
| shift mode setup, placed | | met | run 13 | met at placement |
| setup, routed, SS (5% OCV, extracted) | 0 ps | func -907.8 ps (5,660 endpoints, TNS -971.5 ns), capture -907.8 ps; shift met; no repair | run 12, `signoff` slack | open |
| hold, routed | 0 ps | func -65.8 ps at SS, -82.7 ps at FF (11,246 endpoints); shift -186.7 ps at SS; no repair | run 12, `signoff` slack | open |
| slew and capacitance | Liberty and SDC limits | 6,921 pins over the slew limit at SS, mostly the enables of split clock-gate copies; 27 over capacitance | run 12, `signoff` electrical | open |
| clock insertion delay, rx_clk and core_clk | 350 ps | rx 297.3 ps, core 468.4 ps at SS (capture 473.0); rx 191.0, core 300.1 at FF (extracted wires) | run 12, `make check-clock` | rx met, core open at SS |
| clock skew per domain, core with cfg | 80 ps | rx 101.7 ps, core with cfg 121.4 ps at SS; 71.9 and 82.6 at FF | run 12 | rx met at FF, open otherwise |
| global routing | no overflow | 0 overflow, 26.8% of resources, 1,847,124 um | run 12 | met |
| detailed routing | no violation | 1 violation (M3 spacing) after 6 iterations, 1,525,895 um, 1,862,155 vias | run 12 | open |
| sign-off | SIGNOFF PASS | no verdict yet: lvs, drc, grid, placement, parasitics, corners, bench and coverage pass; structure, crossings, equiv, rtl, gatesim, slack and electrical fail; power and IR error (runs/12_first_gds.rst) | run 12 | open |
| throughput, beats, packets and lines per cycle | 0.995 each | 1.000, 1.000, 1.000 | `signoff --only bench` | met |
| latency, first read to first payload request | 15 cycles | 13 (split at 54), 13 (104), 12 (128) | `checks/latency/run.sh` | met |
| clock-controller pulses | 2 per capture, no phase under 45% | 2 per capture, shortest phase 50% | `checks/occ/run_occ.py` | met |
| no unknown control output after reset | 0 | 0 of 12,528 samples | `checks/xprop/run_xprop.py` | met |
| testbench | 12 runs pass | 12 pass (18 of 18 items) | `signoff --only bench` | met |
| coverage | 90% of lines and branches | 99.29% of lines, 98.88% of branches | `signoff --only coverage` | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | 23 of 30, 17 of 20 | `signoff --only mutants` | open, listed in `signoff/pending` |
| scan chains | 16, within 5% | 16 of 2,952 to 2,953 flops, 2 lockup latches (run 12); 2,974 to 2,975 (run 13) | run 12, 13 | 12 of 16 shift correctly in run 12 |
| cells | about 50,000 after scan | 137,801 at synthesis, 47,608 flops (run 13) | run 13 | planned size corrected; listed in `signoff/pending` |
| utilization | 56% | 52.3% routed (cells and taps 28,625 um2, macros 9,502 um2) | run 12, `make check-cells` | met |
| outline | 1.6:1 | core 341.604 x 213.57 um (die 345.924 x 217.89 um) | `flow/floorplan.mk` | fixed at RTL freeze |
| SLVT share | at most 28% | 10.09% (14,502 cells) | run 12, `make check-cells` | met |
| static IR drop | 3% per rail | not judged: the workload fails on the final netlist (48 registers without a clock) | run 12 | open |

## What is closed and what is open

Closed: the full RTL at size with a passing 12-run testbench, frozen at `65b5666`; the specification and interface note, the design review table, the Python reference model, the latency harness, the clock-controller and four-state checks, constraints for the three modes, the flow from RTL to GDS with stitched scan chains and a clock tree, and the scripts that `make signoff` runs after the flow. Run 12 is the first routed database and GDS: global routing without overflow, detailed routing down to one violation, grid, placement, size and bench checks of sign-off passing on it, utilization 52.3% and SLVT share 10.09%.

Open:

- Placed core timing misses by 0.34 ns (run 13, TNS -62.4 ns), down from 0.44 ns (run 11) and 0.91 ns (run 8). The worst paths left are the realigner's descriptor-response read pointer (36 loads, 15 levels), the line buffer's bank-fit flags, the combiner's eviction pick and the tracker's allocation (runs/13_record_flags.rst).
- The run-12 tree left three split clock-gate copies without a clock input, so 48 registers of policy and the realigner have no clock. Sign-off's structure, crossings and equivalence checks, the project's scan shift (12 of 16 chains correct) and floorplan and scan check show it, and the final netlist fails the workload, so power and IR drop could not be judged. The flow now legalizes the copies before the tree and stops on an undriven clock pin, but the tree has not been built again.
- At SS the core tree's insertion is 468.4 ps (limit 350) and skew is 101.7 ps (rx) and 121.4 ps (core with cfg) against 80, on extracted wires (run 12). At FF every insertion is met and core-with-cfg skew is 82.6 ps. Most of the core insertion is the controller's AND-OR output driving the wire to the core's centre (about 130 ps with the root buffer's input slew) and seven levels of buffers. A trial with a large buffer beside each controller and larger leaf clusters made the rx tree worse (spread 460 ps before balancing) and was dropped.
- Setup and hold are not repaired on any routed database, and detailed routing leaves one violation (run 12).
- Mutants miss the 26-of-30 bar (23 caught on the frozen RTL). Four survivors sit in logic that cannot change an output (design review, row 28); two need a line-buffer bank to fill, which no run reaches yet; one costs only throughput (`signoff/pending`).
- The planned size of about 50,000 cells does not hold (see the specification, Sizes and margins). The locked planned size of 100,000 cells also differs from the requirements' 50,000; `signoff/pending` lists it.
- Detailed routing of the flat block needs about 64 GB (46.6 GB resident plus up to 21 GB paged out) and 3 h 37 min on 12 threads; the machine got 40 GB of swap space for it.
- Splitting the clock gates multiplied the loads of their enable and test inputs, which were not buffered again, so 6,921 pins break the slew limit at SS (run 12). The tree stage has to repair those nets after the split.

## Building

Tools needed on the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/kithara_hse.toml` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the CI: testbench, coverage and mutants under sign-off (beside the flow), flow through global placement, floorplan and scan check, early sign-off run |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make route`, `make finish` | flow stages, each saving its database under `build/kithara_hse`; a stage is redone when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, then `signoff run` and the project's own checks of the final layout, and the hand-off views |
| `make timing STAGE=3_place` | timing in every mode on a stage's database |
| `make check-clock-pins STAGE=4_cts` | every clock gate and register has a driven clock input (also run at the end of the tree stage) |
| `make early` | `signoff run --early` on the placed database |
| `python3 checks/occ/run_occ.py` | clock-controller simulation |
| `python3 checks/xprop/run_xprop.py` | four-state run after reset |
| `checks/latency/run.sh` | latency from the first FIFO read to the first payload write request |
| `python3 -m unittest model.test_model` | reference model tests |

The design is one flat level, so the sign-off timing is the flat timing.

## Layout of the repository

`rtl/` RTL, one module per file. `models/` behavioural models of the three macros. `tb/` testbench. `model/` reference model. `tests/cases/` cases the project writes, with their generator. `constraints/` SDC by mode, clock and interface. `flow/` ORFS configuration and hook scripts. `signoff/` sign-off configuration and the locked limits. `checks/` the project's own checks. `doc/` specification, interface note, unit interfaces and design review. `runs/` run table and records.
