# Kithara-HSE

Kithara-HSE is the receive header-split and stash engine of one 400G NIC port. It takes 512-bit AXI4-Stream beats from the MAC through a dual-clock FIFO, parses the L2, L3, L4 and VXLAN inner headers within the first 128 bytes, splits each packet into a header part and a payload part by a per-queue policy table, packs the headers of one queue into shared 64-byte lines, places payload at its buffer's line offset, and releases a 128-bit completion once every line of the packet has left on the write-request port. It is written in SystemVerilog for ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros, and built with OpenROAD-flow-scripts.

The design is **not signed off**. It is placed with its scan chains stitched and has a clock tree; it is globally routed with no overflow from an earlier placement, but no detailed routing has finished, so there is no GDS yet.

![Placement](doc/layout.png)

The picture is the detailed placement of run 11 in `runs/` (`make picture STAGE=3_place`; macros outlined: FIFO columns on the west, policy table on the north, line-buffer pairs on the north and south of the east side).

## Targets and results

Layout figures come from run 11, which built the RTL of commit `0a261e6` with the flow of commit `8c109df` (placement) and of commit `3b3cf02` (tree), and from runs 9 and 10 where named; function figures from `signoff run` on the RTL of `0a261e6` with the bench of this commit.

| target | required | measured | run | state |
|---|---|---|---|---|
| core_clk setup, func, SS, placed | -47 ps (5% of the period) | -435.9 ps (TNS -317 ns); run 8 -913.6 ps | runs/11_registered_paths.rst | open |
| core_clk setup, capture, SS, placed | -47 ps | -435.9 ps (TNS -301 ns) | run 11 | open |
| rx_clk and cfg_clk setup, placed | -64 ps, -94 ps | met, cfg_clk +309.9 ps (func) | run 11 | met at placement |
| shift mode setup, placed | | met | run 11 | met at placement |
| clock insertion delay, rx_clk and core_clk | 350 ps | rx 305.1 ps, core 482.0 ps at SS; rx 189.4, core 302.7 at FF (estimated wires) | run 11, `checks/clock/run.sh` | rx met, core open at SS |
| clock skew per domain, core with cfg | 80 ps | rx 87.8 ps, core with cfg 103.0 ps at SS; 57.4 and 68.2 at FF (78.0 in shift) | run 11 | met at FF, open at SS |
| hold at FF | 0 ps | not repaired on the current tree | run 11 | open |
| routing | no overflow, no DRC | global route: no overflow, 26.8% of resources; detailed route stopped at 37 to 46 GB of memory | run 9 | open |
| throughput, beats per cycle | 0.995 | 1.000 | `signoff --only bench`, +test=beats | met |
| throughput, packets per cycle | 0.995 | 1.000 | +test=packets | met |
| throughput, lines per cycle | 0.995 | 1.000 | +test=lines | met |
| latency, first read to first payload request | 15 cycles | 13 (split at 54), 13 (104), 12 (128) | `checks/latency/run.sh` | met |
| clock-controller pulses | 2 per capture, no phase under 45% | 2 per capture, shortest phase 50% | `checks/occ/run_occ.py` | met |
| no unknown control output after reset | 0 | 0 of 12,528 samples | `checks/xprop/run_xprop.py` | met |
| testbench | 12 runs pass | 12 pass (18 of 18 items) | `signoff --only lock,design,bench` | met |
| coverage | 90% of lines and branches | 99.26% of lines, 98.93% of branches | `signoff --only coverage` | met, not yet in CI |
| mutants | 26 of 30, 14 of 20 in control | 22 of 30, 18 of 20 (RTL of 0a261e6); 27 of 30 on the RTL of 27b9803 | `signoff --only mutants` | open, listed in `signoff/pending` |
| scan chains | 16, within 5% | 16 of 2,952 to 2,953 flops, 2 lockup latches | run 11 | met at placement |
| cells | about 50,000 after scan | 135,739 with buffers, 47,261 flops | run 11 synthesis | planned size corrected; listed in `signoff/pending` |
| utilization | 56% | 48.3% at global placement | run 11 | within |
| outline | 1.6:1 | core 341.604 x 213.57 um (die 345.924 x 217.89 um) | `flow/floorplan.mk` | fixed at RTL freeze |
| SLVT share | at most 28% | 14.05% after the tree | run 8a, `checks/cells` | open until routed |
| static IR drop | 3% per rail | not run | | open |

## What is closed and what is open

Closed: the full RTL at size with a passing 12-run testbench, the specification and interface note, the design review table, the Python reference model, the latency harness, the clock-controller and four-state checks, constraints for the three modes, the flow through placement with stitched scan chains, a passing floorplan and scan check and a passing early sign-off run on the run-8 placement, the front unit bench (the inner-L4 split now follows the interface note's Split point rule), the clock tree hooks, and the scripts that `make signoff` runs after the flow.

Open:

- Placed core timing misses by 0.44 ns (run 11), down from 0.91 ns (run 8), after the wide selects were copied per 64 bits, nets of over 200 loads got buffer trees, and the paths that ABC had turned back into ripples were cut by registers. The worst paths left are the realigner's payload valids into the line buffer, where placement repair still strings load-slew buffers on nets of 100 to 200 loads, policy's record fields into the realigner, and the core reset copy into rx_fifo and policy (runs/11_registered_paths.rst).
- The clock trees meet insertion and skew at FF in every mode, and rx_clk meets insertion at SS, but at SS core_clk insertion is 482.0 ps (limit 350) and skew is 87.8 ps (rx) and 103.0 ps (core with cfg) against 80 (run 11, estimated wires). Most of the core insertion is the controller (about 80 ps) and seven tree levels from the core's centre to its corners. Hold has not been repaired on the current tree.
- Detailed routing of the flat block ran out of memory (45.7 GB peak at 8 threads, 37 GB at 4) in its first iteration (run 9). No GDS, extracted timing, full sign-off run, IR drop, DRC or LVS exists yet, so `make signoff` has not been run to its end.
- Mutants miss the 26-of-30 bar on the current RTL (22 caught; 27 on the RTL before the timing changes, whose draw differed). Among the survivors the completion tracker's line-count zero test stuck at 1 is a real fault that the bench does not see; each reachable survivor needs a better test (`signoff/pending`).
- Three mutant survivors sit in logic that cannot be reached at the ports: the request-queue write guard when full (at most 15 entries wait), the truncated-header status (the abort always reaches the split stage first) and the one-cycle flush hold in policy. They stay in the RTL and will keep leaving survivors in future draws.
- The planned size of about 50,000 cells does not hold (see the specification, Sizes and margins). The locked planned size of 100,000 cells also differs from the requirements' 50,000; `signoff/pending` lists it.
- RTL freeze has not been declared: the placed timing still calls for RTL changes.

## Building

Tools needed on the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/kithara_hse.toml` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the CI: testbench and mutants under sign-off, flow through global placement, floorplan and scan check, early sign-off run |
| `make synth`, `make floorplan`, `make global_place`, `make place`, `make cts`, `make route`, `make finish` | flow stages, each saving its database under `build/kithara_hse`; a stage is redone when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, then `signoff run` and the project's own checks of the final layout, and the hand-off views |
| `make timing STAGE=3_place` | timing in every mode on a stage's database |
| `make early` | `signoff run --early` on the placed database |
| `python3 checks/occ/run_occ.py` | clock-controller simulation |
| `python3 checks/xprop/run_xprop.py` | four-state run after reset |
| `checks/latency/run.sh` | latency from the first FIFO read to the first payload write request |
| `python3 -m unittest model.test_model` | reference model tests |

The design is one flat level, so the sign-off timing is the flat timing.

## Layout of the repository

`rtl/` RTL, one module per file. `models/` behavioural models of the three macros. `tb/` testbench. `model/` reference model. `tests/cases/` cases the project writes, with their generator. `constraints/` SDC by mode, clock and interface. `flow/` ORFS configuration and hook scripts. `signoff/` sign-off configuration and the locked limits. `checks/` the project's own checks. `doc/` specification, interface note, unit interfaces and design review. `runs/` run table and records.
