# vcb: virtual-channel telemetry buffer

`vcb` buffers CCSDS space packets from four instrument ports in a shared
memory of 256 cells of 64 bytes and sends them to the downlink as fixed-length
AOS transfer frames. Packets go to virtual channels by APID, each channel
keeps a linked queue of cells, and a scheduler picks the channel of every
frame by priority class and deficit round robin. Four banks of SRAM with
SEC-DED and a scrubber hold the data. A 146-bit bus from the compression
engine to the mass-memory controller passes through the block on two
register slices. The block is implemented flat as one level in IHP SG13G2
at 120 MHz, with OpenROAD-flow-scripts and our own Tcl hooks.

![Layout of vcb after the ECO (run eco-1)](doc/layout.png)

The picture shows the final layout (run eco-1): the four 512x64 data SRAMs
at the corners, each bank's 512x16 code SRAM at the west or east edge, the
free-list and link SRAMs one above the other at the centre of the north
edge, and the standard cells and their wiring between them (Metal5 in pink).

The specification is in `doc/` (reStructuredText): the design and its
floorplan and clocking in `doc/spec.rst`, ports and registers in
`doc/interface.rst`, integration notes, the design review, the protocol
models and the verification page.

## Status

RTL freeze is declared and the outline is fixed (die 2,366.88 x
1,489.32 um, 3,525,042.8 um²). The design has been routed to GDS, and
`signoff run signoff/vcb.toml` has been run on the final layout in both
modes (run eco-1). The design is **not signed off**: sign-off's `rtl`
check fails, and every other check passes. The run read the pending list
of an earlier commit, so its last line says `SIGNOFF FAIL` for the rows it
asked to remove; with the pending list of this commit only `rtl` stays
open. Every item that fails stands in `signoff/pending` with its figure,
and `runs/signoff.csv` holds the run's main figures, written by `signoff
run --record`.

The rows below come from runs grt-3, route-3 and eco-1 in `runs/`, whose
RTL and scripts are those of commit 52bf215 (route-3 ran on commit
d218790, whose flow files up to the finish stage are the same), and from
the bench on the RTL.

| target | specification | measured | run |
|---|---|---|---|
| downlink word rate (words per `dl_ready` cycle) | 1.0 | 1.0 (5,698 of 5,698) | bench `workload`, RTL |
| logic cells (planned, corrected at first synthesis) | about 45,000 | 45,675 | synthesis, NUM_VC = 4 |
| utilization at the floorplan (scan-swapped cells and SRAMs) | 52% | 52.0% (56.77% after routing and ECO) | route-3, eco-1 |
| die outline, fixed at RTL freeze | 1.6:1 core at 52% | 2,366.88 x 1,489.32 um | route-3 |
| clk_core setup at slow, placed, ideal clocks | -0.42 ns or better | -0.27 ns | route-3 (placement) |
| global-route overflow | 0 | 0 | grt-3 |
| setup after global route (flow's parasitics) | 0 or better | 0.00 ns | grt-3 |
| detailed-route and antenna violations | 0 | 0 | route-3, eco-1 |
| setup slack, func, slow (sign-off) | 0 or better | +0.275 ns | eco-1 |
| hold slack, func and shift, fast (sign-off) | 0 or better | +0.033 ns | eco-1 |
| SRAM pin load and slew (sign-off `electrical`) | within Liberty limits | pass (13 + 5 pins buffered by the ECO) | eco-1 |
| clk_core insertion at slow | 3.0 ns at most | 2.794 ns | eco-1 |
| other clocks' insertion at slow | 2.7 ns at most | 2.511 ns (clk_cfg, the largest) | eco-1 |
| unscheduled clk_core registers' spread | 0.6 ns at most | 0.561 ns slow, 0.247 ns fast | eco-1 |
| clk_cfg mean against clk_core mean | within 0.3 ns | -0.050 ns | eco-1 |
| SRAM clock pins against plan (1.1 ns and 0.46 ns before the mean) | within 150 ps | -84 to +110 ps slow, -62 to +43 ps fast | eco-1 |
| registers driving SRAM inputs at or after the clk_core mean | all | 388 of 388 | eco-1 |
| hold at SRAM inputs (own report) | 0 or better | +0.272 ns slow, +0.113 ns fast | eco-1 |
| hold-buffer share of standard-cell area | under 8% | 0.11% | eco-1 |
| current density against the LEF's DC limits (estimate, vectorless) | ratio under 1 | 0.257 (VSS Metal1) | eco-1 |
| TopMetal2 | empty | empty | eco-1 |
| scan shift through every chain | pass | 8 chains of 995 or 996 flops pass | eco-1 |
| four-state simulation, control outputs after reset | no unknown | pass | RTL |
| coverage, mutants (sign-off) | 90% lines and branches | pass | eco-1 |
| IR drop, power (sign-off `ir`, `power`) | see the specification | pass; 81.1 mW in the bench workload (estimate: typical corner, no glitch power) | eco-1 |
| DRC, LVS (sign-off) | clean | pass | eco-1 |
| final netlist against RTL (sign-off `rtl`) | every register paired | 1,593 of 7,695 registers unpaired (pending) | eco-1 |

Sign-off figures come from `signoff run signoff/vcb.toml` on the final
layout (its output in `build/signoff/final`), with parasitics extracted by
the command itself. Clock, SRAM-hold and current-density figures come from
the project's own scripts on the same layout, extracted with the platform's
rules; the current density rests on a vectorless activity of 0.2 per cycle
and is an estimate. Excerpts of the reports are in `runs/eco-1/`.

Closed: the specification and review table, the protocol models, the
reference model, the full RTL (frozen), the bench (twelve runs, with
coverage and mutants at their bars), the floorplan with its checks, the
clock trees and the SRAM clock schedule, routing to GDS with a scripted ECO,
the hand-off views, every sign-off check but `rtl` (DRC and LVS included),
and the project's own checks (each seen to fail on its bad input in
`tests/cases/`).

Open: sign-off's `rtl` check, which leaves registers that synthesis merged
or recoded unpaired (`signoff/pending` gives the diagnosis), and the
clock-pin slew check, which does not apply while neither SDC sets a
clock-path transition. The parts of `make signoff` were run side by side
for run eco-1 (the `signoff` command, `views`, `checks`, `scan-shift`,
`xcheck`, `clock-schedule-final`, `sram-hold-final`), not as one `make
signoff`.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with pytest, and rumur for the
protocol models. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulation and its bad input, sign-off `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through global placement, the floorplan checks with their bad inputs and the early sign-off run |
| `make bench` | the twelve bench runs in Verilator |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages into `build/flow/` |
| `make eco` | the ECO rounds on the routed design; the final layout is `build/flow/results/ihp-sg13g2/vcb/eco/6_final.*` |
| `make views` | hand-off views into `build/views/`: GDS, LEF, netlists, SPEF per corner, Liberty per mode and corner, SDC per mode |
| `make signoff` | every stage to the final layout and the views, then `signoff run signoff/vcb.toml` and the project's own checks |
| `make checks`, `scan-shift`, `xcheck`, `clock-schedule-final`, `sram-hold-final` | the own checks one by one; each has a `-selftest` target or a bad input in `tests/cases/` |
| `python3 -m pytest -q tests` | the reference model's tests |

`build/` holds every result and is not committed.
