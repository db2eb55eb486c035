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

![Layout of vcb, run rebuild-1](doc/layout.png)

The picture shows the final layout of run rebuild-1: the four 512x64 data
SRAMs at the corners, each bank's 512x16 code SRAM at the west or east edge,
the free-list and link SRAMs one above the other at the centre of the north
edge, and the standard cells and their wiring between them (Metal5 in pink).

The specification is in `doc/` (reStructuredText): the design and its
floorplan and clocking in `doc/spec.rst`, ports and registers in
`doc/interface.rst`, the integration notes with the hand-off views, the
design review, the protocol models and the verification page.

## Status

RTL freeze is declared and the outline is fixed (die 2,366.88 x
1,489.32 um, 3,525,042.8 um², a goal of the locked limits). Since the
freeze the RTL lost the registers that synthesis had merged or recoded,
each for a line of sign-off's `rtl` report (the specification lists them).

Run rebuild-1 rebuilt the design from an empty `build/` with `make signoff`
(commit 08d04cb; see `runs/rebuild-1.rst` for how its first stages were
started). `signoff run signoff/vcb.toml --record` on its final layout
ended in **SIGNOFF PASS**, with every check passing in both modes
(`func`, `shift`) at the slow and fast corners, and `runs/signoff.csv`
holds its figures. Of the project's own scripts every one passed but the
comparison of the timing models with flat timing in `make views`, where
3 of 1,026 arcs at slow and 2 at fast are 21 to 34 ps off, beyond the 20 ps
tolerance. That miss stands in `signoff/pending` with its cause and fix.
Sign-off needs the command's `SIGNOFF PASS` and every own script passing in
one `make signoff`, so the design is **not yet signed off**, and release
1.0 waits for the fix (see Release below).

The rows below come from run rebuild-1 (RTL and flow scripts of commit
08d04cb, documents of later commits) and from the bench on the RTL.

| target | specification | measured | run |
|---|---|---|---|
| downlink word rate (words per `dl_ready` cycle) | 1.0 | 1.0 (5,698 of 5,698) | bench `workload`, RTL |
| die outline, fixed at RTL freeze | 3,524,000 to 3,526,000 um² | 3,525,042.8 um² (2,366.88 x 1,489.32 um) | rebuild-1 |
| utilization (cells and SRAMs) | 52% at the floorplan | 51.84% placed, 56.74% final | rebuild-1 |
| global-route overflow | 0 | 0 | rebuild-1 |
| setup after global route (flow's parasitics) | near 0 | -0.076 ns, one endpoint | rebuild-1 |
| detailed-route and antenna violations | 0 | 0 | rebuild-1 |
| setup slack, func, slow (sign-off) | 0 or better | +0.320 ns | rebuild-1 |
| hold slack, fast (sign-off) | 0 or better | +0.058 ns func, +0.035 ns shift | rebuild-1 |
| final netlist against the RTL (sign-off `rtl`) | every register paired | 7 of 7 items pass | rebuild-1 |
| DRC, LVS, antenna, electrical, IR, power (sign-off) | clean | pass | rebuild-1 |
| clock-network pin slew (own check, both modes) | 0.25 ns at most | 0.198 ns slow, 0.144 ns fast | rebuild-1 |
| clk_core insertion at slow | 3.0 ns at most | 2.690 ns | rebuild-1 |
| unscheduled clk_core registers' spread | 0.6 ns at most | 0.399 ns slow, 0.195 ns fast | rebuild-1 |
| clk_cfg mean against clk_core mean | within 0.3 ns | -0.227 ns | rebuild-1 |
| SRAM clock pins against plan (1.1 and 0.46 ns before the mean) | within 150 ps | -99 to +105 ps slow, -62 to +15 ps fast | rebuild-1 |
| hold at SRAM inputs (own report) | 0 or better | +0.181 ns slow, +0.083 ns fast | rebuild-1 |
| core reset recovery and removal (own report) | 0 or better | +5.00 / +1.56 ns slow, +6.81 / +0.61 ns fast | rebuild-1 |
| hold-buffer share of standard-cell area | under 8% | 0.17% | rebuild-1 |
| current density against the LEF's DC limits (estimate, vectorless) | ratio under 1 | 0.235 (VSS Metal1) | rebuild-1 |
| TopMetal2 | empty | empty | rebuild-1 |
| scan shift, every flop at its defined chain position | pass | 8 chains, 7,959 flops | rebuild-1 |
| four-state simulation, control outputs after reset | no unknown | pass on the RTL and the final netlist | rebuild-1 |
| timing models against flat timing (own check) | within 20 ps or 3% | 3 arcs at slow and 2 at fast over, largest 33.7 ps (pending) | rebuild-1 |
| power in the bench workload (sign-off `power`) | see the specification | 82.2 mW (estimate: typical corner, no glitch power) | rebuild-1 |

Sign-off figures come from `signoff run signoff/vcb.toml` on the final
layout, with parasitics extracted by the command itself. Clock, SRAM-hold,
reset and current-density figures come from the project's own scripts on
the same layout, extracted with the platform's rules; the current density
rests on a vectorless activity of 0.2 per cycle and is an estimate.
Excerpts of the reports are in `runs/rebuild-1/`.

Closed: the specification and review table, the protocol models, the
reference model, the RTL (frozen, duplicate registers removed), the bench
(twelve runs holding fourteen tests, PC4 and the reader's last-read
case reached on purpose, coverage and mutants at their bars), the floorplan with its checks, the clock trees with
the clock-path transition limit and the SRAM clock schedule, the reset
trees, routing to GDS with a scripted ECO run end to end, every sign-off
check in both modes, and every own check but one (each seen to fail on its
bad input in `tests/cases/`).

Open: the timing models' fidelity at port 1's data inputs
(`signoff/pending`, `views_compare`). Survivors of the mutant draw that no
port-level test reaches are listed with their reasons on the verification
page. The `issue_done` survivor is now killed by the `last_read` test.

## Release

Release 1.0 is not declared. The release needs one clean `make signoff`
with nothing open, then `signoff run signoff/vcb.toml --release`; run
rebuild-1 left the timing-model comparison open, so `--release` was not
run. The hand-off views of run rebuild-1 are built by `make views` and
described in the integration notes.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with pytest, SymbiYosys with z3,
and rumur for the protocol models. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulation and its bad input, the `rid` proof, sign-off `lock`, `design`, `bench`, `coverage` and `mutants`, the flow through global placement, the floorplan checks with their bad inputs, the four-state simulation of the placed netlist and the early sign-off run |
| `make bench` | the twelve bench runs in Verilator; `make bench-selftest` runs `scrub_hold` and `last_read` on their bad inputs |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | flow stages into `build/flow/` |
| `make eco` | the ECO rounds on the routed design; the final layout is `build/flow/results/ihp-sg13g2/vcb/eco/6_final.*` |
| `make views` | hand-off views into `build/views/`: GDS, LEF (read back against the GDS), netlists, SPEF per corner, Liberty per mode and corner (compared with flat timing), SDC per mode, the skew schedule |
| `make signoff` | every stage to the final layout, then `signoff run signoff/vcb.toml --record` with the views and the project's own checks beside it |
| `make checks`, `reset-timing`, `scan-shift`, `xcheck`, `xcheck-netlist`, `clock-schedule-final`, `sram-hold-final` | the own checks one by one; each has a `-selftest` target or a bad input in `tests/cases/` |
| `make rid-reset` | the proof that the banks' read-result number needs no reset of its own, with its two bad inputs (SymbiYosys) |
| `python3 -m pytest -q tests` | the reference model's tests |

`build/` holds every result and is not committed.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit
7fa6a52 in about 25 minutes on four threads and on commit 467c18d in about
24 minutes on eight.
