# Kithara-HSE

Kithara-HSE is the receive header-split and stash engine of one 400G NIC port. It takes 512-bit AXI4-Stream beats from the MAC through a dual-clock FIFO, parses the L2, L3, L4 and VXLAN inner headers within the first 128 bytes, splits each packet into a header part and a payload part by a per-queue policy table, packs the headers of one queue into shared 64-byte lines, places payload at its buffer's line offset, and releases a 128-bit completion once every line of the packet has left on the write-request port. It is written in SystemVerilog for ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C), with 14 SRAM macros, and built with OpenROAD-flow-scripts.

The design is **not signed off**. It is placed, not routed.

![Placement](doc/layout.png)

The picture is the detailed placement of run 5 in `runs/` (macros outlined: FIFO columns on the west, policy table on the north, line-buffer pairs on the north and south of the east side).

## Targets and results

Figures come from commit `2905cd7` and the runs named. Placed timing was measured on the RTL before the last path fixes; the RTL at this commit has not been placed yet.

| target | required | measured | run | state |
|---|---|---|---|---|
| core_clk setup, func, SS | 0 ps | -2,489 ps placed (older RTL); -161.5 ps at synthesis (this RTL) | runs/03_placement.rst; path fixes in the commit log | open |
| rx_clk, cfg_clk setup, func, SS | 0 ps | met after placement | runs/03_placement.rst | open until routed |
| shift mode setup | 0 ps | 0 ps placed | runs/03_placement.rst | open until routed |
| hold at FF, skew 80 ps, insertion 350 ps | | not measured (no clock tree yet) | | open |
| throughput, beats per cycle | 0.995 | 1.000 | `signoff --only bench`, +test=beats | met |
| throughput, packets per cycle | 0.995 | 1.000 | +test=packets | met |
| throughput, lines per cycle | 0.995 | 0.999 | +test=lines | met |
| latency, first read to first payload request | 15 cycles | 13 (split at 54), 13 (104), 12 (128) | checks/latency/run.sh | met |
| clock-controller pulses | 2 per capture, no phase under 45% | 2 per capture, shortest phase 50% | checks/occ/run_occ.py | met |
| no unknown control output after reset | 0 | 0 of 12,528 samples | checks/xprop/run_xprop.py | met |
| testbench | 12 runs pass | 10 pass, 2 listed misses | `signoff --only lock,design,bench` | open |
| cells | about 50,000 after scan | 116,736 logic cells (124,836 with buffers), 43,472 flops, 890 clock gates | ORFS synthesis, runs/02_first_synthesis.rst | planned size corrected |
| utilization | 56% | 52.3% after placement | runs/03_placement.rst | open |
| outline | 1.6:1 | core 341.604 x 213.57 um | flow/config.mk | fixed at RTL freeze |
| SLVT share | at most 28% | 10.2% at synthesis | runs/02_first_synthesis.rst | open until routed |
| static IR drop | 3% per rail | not run | | open |

## What is closed and what is open

Closed: the full RTL at size, the specification and interface note, the design review table, the Python reference model, the testbench with its three throughput figures, the latency harness, the clock-controller and four-state checks, constraints for the three modes, and the flow through placement with a passing early sign-off run on the placed database.

Open:

- Two testbench runs fail and stand in `tb/pending`: `reset_all` (after an rx reset a header space response can go to a later packet of another queue) and `combiner` (the combiner closes a line early when fewer than three slots are free).
- Setup in the core domain: the back end (line buffer, realigner) still misses by about 160 ps at synthesis, and placement adds more. The core reset fan-out also misses after placement.
- Scan chains are not stitched, no clock tree or routing exists, and so hold, skew, insertion delay, IR drop, DRC and LVS are not measured.
- The planned size of about 50,000 cells does not hold. The 64 completion records, the 16-beat header queue and the two 512-bit funnels set the size, not the header window, which stays at 128 bytes (see the specification, Sizes and margins). The locked planned size of 100,000 cells also differs from the requirements' 50,000.
- Mutants and coverage are not in CI yet, because the testbench does not pass in full.

## Building

Tools needed on the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/kithara_hse.toml` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the CI: testbench under sign-off, flow through global placement, floorplan and scan check, early sign-off run |
| `make synth`, `make floorplan`, `make global_place`, `make place` | flow stages, each saving its database under `build/kithara_hse` |
| `make timing STAGE=3_place` | timing in every mode on a stage's database |
| `make early` | `signoff run --early` on the placed database |
| `python3 checks/occ/run_occ.py` | clock-controller simulation |
| `python3 checks/xprop/run_xprop.py` | four-state run after reset |
| `checks/latency/run.sh` | latency from the first FIFO read to the first payload write request |
| `python3 -m unittest model.test_model` | reference model tests |

The design is one flat level, so the sign-off timing is the flat timing.

## Layout of the repository

`rtl/` RTL, one module per file. `models/` behavioural models of the three macros. `tb/` testbench. `model/` reference model. `tests/cases/` cases the project writes, with their generator. `constraints/` SDC by mode, clock and interface. `flow/` ORFS configuration and hook scripts. `signoff/` sign-off configuration and the locked limits. `checks/` the project's own checks. `doc/` specification, interface note, unit interfaces and design review. `runs/` run table and records.
