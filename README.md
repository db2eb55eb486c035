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
modes (run SIGNOFF_RUN). The design is **not signed off**: the verdict is
SIGNOFF_VERDICT, and every item that fails stands in `signoff/pending` with
its figure. Figures below come from the runs in `runs/runs.csv`; the RTL and
scripts of each run are those of commit FIGURE_COMMIT unless the run says
otherwise.

TARGETS_TABLE

Closed: CLOSED_TEXT

Open: OPEN_TEXT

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
