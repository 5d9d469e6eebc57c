# Kithara-HSE

Kithara-HSE is the receive header-split and stash engine of one 400G NIC port. It takes 512-bit AXI4-Stream beats from the MAC through a dual-clock FIFO, parses the L2, L3, L4 and VXLAN inner headers within the first 128 bytes, splits each packet into a header part and a payload part by a per-queue policy table, packs the headers of one queue into shared 64-byte lines, places payload at its buffer's line offset, and releases a 128-bit completion once every line of the packet has left on the write-request port. It is written in SystemVerilog for ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros, and built with OpenROAD-flow-scripts.

The design is **not signed off**. It is placed with its scan chains stitched and has had a first clock tree; it is not routed.

![Placement](doc/layout.png)

The picture is the detailed placement of run 8 in `runs/` (`make picture STAGE=3_place`; macros outlined: FIFO columns on the west, policy table on the north, line-buffer pairs on the north and south of the east side).

## Targets and results

Layout figures come from run 8, which built the RTL of commit `7cf7c61`; function figures from `signoff run --only lock,design,bench,coverage,mutants` on the RTL of commit `27b9803` with the bench of this commit. The RTL changed after run 8 only in its port flops and the realigner's lane line increment.

| target | required | measured | run | state |
|---|---|---|---|---|
| core_clk setup, func, SS, placed | -47 ps (5% of the period) | -913.6 ps (TNS -2,050 ns); -72 ps at synthesis | runs/08_stitched_placement.rst | open |
| core_clk setup, capture, SS, placed | -47 ps | -913.6 ps | run 8 | open |
| rx_clk and cfg_clk setup, placed | -64 ps, -94 ps | +443.1 ps, +286.1 ps (func) | run 8 | met at placement |
| shift mode setup, placed | | met | run 8 | met at placement |
| clock insertion delay, rx_clk and core_clk | 350 ps | 628 ps and 694 ps at SS (estimated wires, before hold repair) | run 8a, `make check-clock` script | open |
| clock skew per domain, core with cfg | 80 ps | rx 280 ps, core and cfg 234 ps at SS | run 8a | open |
| hold at FF | 0 ps | not closed; repair stopped at -235.9 ps | run 8a | open |
| throughput, beats per cycle | 0.995 | 1.000 | `signoff --only bench`, +test=beats | met |
| throughput, packets per cycle | 0.995 | 1.000 | +test=packets | met |
| throughput, lines per cycle | 0.995 | 1.000 | +test=lines | met |
| latency, first read to first payload request | 15 cycles | 13 (split at 54), 13 (104), 12 (128) | `checks/latency/run.sh` | met |
| clock-controller pulses | 2 per capture, no phase under 45% | 2 per capture, shortest phase 50% | `checks/occ/run_occ.py` | met |
| no unknown control output after reset | 0 | 0 of 12,528 samples | `checks/xprop/run_xprop.py` | met |
| testbench | 12 runs pass | 12 pass (18 of 18 items) | `signoff --only lock,design,bench` | met |
| coverage | 90% of lines and branches | 99.37% of lines, 98.89% of branches | `signoff --only coverage` | met, not yet in CI |
| mutants | 26 of 30, 14 of 20 in control | 24 of 30, 19 of 20 | `signoff --only mutants` | open, listed in `signoff/pending` |
| scan chains | 16, within 5% | 16 of 2,812 to 2,813 flops, 2 lockup latches | run 8, `make check-floorplan` | met at placement |
| cells | about 50,000 after scan | 128,382 with buffers, 45,005 flops | run 8 synthesis | planned size corrected; listed in `signoff/pending` |
| utilization | 56% | 47.2% after placement, 51.3% after the tree | run 8 | within |
| outline | 1.6:1 | core 341.604 x 213.57 um (die 345.924 x 217.89 um) | `flow/floorplan.mk` | fixed at RTL freeze |
| SLVT share | at most 28% | 14.05% after the tree | run 8a, `checks/cells` | open until routed |
| static IR drop | 3% per rail | not run | | open |

## What is closed and what is open

Closed: the full RTL at size with a passing 12-run testbench, the specification and interface note, the design review table, the Python reference model, the latency harness, the clock-controller and four-state checks, constraints for the three modes, the flow through placement with stitched scan chains, a passing floorplan and scan check and a passing early sign-off run on the run-8 placement, the clock tree hooks, and the scripts that `make signoff` runs after the flow.

Open:

- Placed core timing misses by 0.9 ns. Synthesis is within 72 ps, and the difference comes from a few select and control registers of the realigner, line buffer, combiner and completion tracker with hundreds of loads each, which placement repair buffers in long chains (run 8). These registers need duplicating by load group in the RTL.
- The clock trees miss insertion delay and skew in both fast domains, and hold repair was stopped (run 8a). No routing, GDS, full sign-off run, IR drop, DRC or LVS exists yet, so `make signoff` has not been run.
- Mutants miss the 26-of-30 bar (24 caught). The survivors are listed in `signoff/pending`; each needs a better test.
- The front unit bench (`tests/unit/front/run.sh`) fails its policy runs in inner-L4 mode when the packet ends before the inner L4 header: the RTL splits at the outer L4 end (42 bytes) and the unit bench expects the VXLAN end (50). The specification has to settle which is right; the miss stays listed here.
- The planned size of about 50,000 cells does not hold (see the specification, Sizes and margins). The locked planned size of 100,000 cells also differs from the requirements' 50,000; `signoff/pending` lists it.
- RTL freeze has not been declared.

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
