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

![Layout of vcb, run release-1](doc/layout.png)

The picture shows the final layout of run release-1 (release 1.0): the four
512x64 data SRAMs at the corners, each bank's 512x16 code SRAM at the west
or east edge, the free-list and link SRAMs one above the other at the
centre of the north edge, and the standard cells and their wiring between
them (Metal5 in pink).

The specification is in `doc/` (reStructuredText): the design and its
floorplan and clocking in `doc/spec.rst`, ports and registers in
`doc/interface.rst`, the integration notes with the hand-off views, the
design review, the protocol models and the verification page.

## Status

RTL freeze is declared and the outline is fixed (die 2,366.88 x
1,489.32 um, 3,525,041.7 um², a goal of the locked limits). Three releases
share that outline and the pins:

| release | change | layout | sign-off | commit |
|---|---|---|---|---|
| 1.2 (ECO 2) | the reset and handshake repairs, on 1.1 | laid out anew from the patched RTL with release 1.0's pins and its SRAM clock chains trimmed (run eco2-5) | **SIGNOFF PASS** of level `vcb_eco2`, `--record` and `--release` (run eco2-5); every own check passes | d38c5b9 (RTL patch), 5d912b3 (bench patch); run eco2-5 at ea36c17 |
| 1.1 (ECO 1) | the error log, on 1.0 | ECO on 1.0's final database (run eco1-1) | **not signed off**: SIGNOFF OPEN, `equiv` open under a `tool:` row | e17a215 |
| 1.0 | | run release-1 | **SIGNOFF PASS** | c7f3a21 |

Release 1.0 stays signed off (run release-1, and again in runs clean-2,
clean-3, clean-4 and eco2-4). Release 1.1 is declared at e17a215 and is not
signed off. Release 1.2 is declared at commit ea36c17 from run eco2-5: the
four repairs, their directed tests that fail on release 1.1 and pass after,
the test in test mode, and the documents that state the repaired behaviour
(commits 71d988c, 5d912b3 and d38c5b9), laid out with every pin at release
1.0's position (`make lef-pins`: 536 of 536 pins equal) and signed off by
`signoff` (SIGNOFF PASS, then SIGNOFF PASS with `--release`), with every
own check of `make signoff-eco2` passing. Run eco2-4's layout (stage inputs
of 4dd0cdc), which release 1.2 named first, missed the skew schedule by a
fraction of a picosecond at one SRAM clock pin; run eco2-5 replaces it.

Open, in `signoff/pending`: `vcb_eco1:equiv` (a `tool:` row) and
`vcb_eco1-release`, both for release 1.1.

## Release 1.2 (ECO 2, the reset and handshake repairs)

Revision 1.2 repairs four rules of the specification and the interface
specification that release 1.1 breaks:

- After a downlink reset, the first frame paused for one `clk_dl` cycle at
  word 2. The framer now takes a frame with cells only once the frame
  reader holds its first data word.
- At a channel's cell limit, a cell that had waited for its allocation was
  flushed as soon as it was granted. A channel's idle timer now stays at 0
  while it has no open cell.
- The AXI slave took a write or a read while the response before it was
  still waiting, and a read taken with such a write returned the old value.
  `s_axi_awready`, `s_axi_wready` and `s_axi_arready` are now low from a
  handshake until its response has been taken.
- A reset of one domain changed `ingN_ready`, the downlink pins, the port
  FIFO outputs that the packers sample and the framer's `ofifo_full`
  between the receiving clock's edges. Each FIFO side now takes the other
  domain's reset as data through the reset synchronizer of its side, on its
  free-running clock (one for the four port FIFOs' write sides and one for
  their read sides), so `ingN_ready` and `dl_valid` fall two or three edges
  of their own clock after `rst_core_n` is asserted.

`VERSION` still reads 0x5643_0101, and nothing else is added. Release 1.0's
RTL, bench, constraints and flow stay as they are. ECO 2's RTL and bench
changes are patches in `eco/eco2/`, applied after ECO 1's to a copy in
`build/eco2/src` (`make eco2-src`). The repair of the reset crossings
changes the reset synchronizers of every FIFO side and the reset trees
behind them, so ECO 2 is not copied into release 1.1's database: `make
eco2-layout` lays the patched copy out anew into `build/flow_eco2/`, with
release 1.0's flow, constraints, settings and floorplan, every pin at its
position in release 1.0's layout (`flow/eco2_pins.tcl`, written by `make
eco2-pins`), and ECO rounds that check every signal net
(`flow/eco_round.tcl`): a pin within 3% of a Liberty limit gets a buffer
beside its driver, or beside itself at an SRAM input, and an endpoint under
10 ps of hold slack at fast, in either mode, gets a delay cell beside it
(`flow/eco_hold.tcl` times each mode in a session of its own). Its clock-tree
stage trims the SRAM clock chains after the tree is finished
(`flow/cts_post_trim.tcl` and `flow/sram_trim.tcl`): one pad stage at a time
takes another buffer or delay cell, or a stage is added or removed, until
each SRAM clock pin is within 20 ps of its planned latency at slow on
placement estimates. Its sign-off level
is `vcb_eco2`, with the same locked limits (`signoff/vcb_eco2.toml`).
`make signoff` builds and signs off release 1.0 and ECO 2. ECO 1's own flow and checks (`make eco1`, `eco1-frozen-check`,
`eco1-equiv-open`, `signoff-eco1`, `signoff/vcb_eco1.toml`) stay in the
tree, outside `make signoff` and CI, and run at commit e17a215 (run
clean-3); ECO 1's patches are still applied, since ECO 2 builds on them.

Each repair has a directed test in `eco/eco2/tb.patch`, and `make
eco2-bench-before` shows each failing on release 1.1's RTL:

| test | release 1.1's RTL with the bench patch | repaired copy |
|---|---|---|
| `dl_reset_gapless` | FAIL: `dl_valid low for word 2 of frame 0 after downlink reset 158, 235.5 ns after the release` | PASS |
| `flush_cell_wait` | FAIL: `flush timeout 300: a 57-byte idle packet follows the 7 bytes that waited for the cell after the limit` | PASS |
| `axi_response_wait` | FAIL: `s_axi_awready high while the write taken at 5070.631 ns waits for its response` | PASS |
| `reset_edges` | FAIL: `ingN_ready changed to 0000 8.661 ns after a rising clk_ing edge` | PASS |

The rows below come from run eco2-5 (`make eco2-layout NUM_CORES=8` at
commit ea36c17 on run eco2-4's build, then `make signoff-eco2
SIGNOFF_RECORD=--record` and `signoff run signoff/vcb_eco2.toml --release`
on its layout; `runs/eco2-5.rst`), from CI and from sign-off's function
checks on the patched RTL. CI passed on commit ea36c17 (11 minutes).

| target (release 1.2) | specification | measured | run |
|---|---|---|---|
| downlink word rate (words per `dl_ready` cycle) | 1.0 | 1.0 (5,698 of 5,698) | eco2-5 (sign-off `bench`) |
| directed tests on release 1.1's RTL (`make eco2-bench-before`) | each fails | 4 of 4 fail, each on a check of its own | eco2-5, CI at ea36c17 |
| bench on the patched RTL (sign-off `bench`; `make eco2-bench`, 17 runs) | pass | pass | eco2-5; commit d38c5b9 |
| coverage and mutants (sign-off, patched RTL) | 90% lines and branches; 26 of 30 and 14 of 20 | pass; 100% lines, 99.6% branches; 29 of 30 and 19 of 20 (the two release survivors) | eco2-5 |
| four-state simulation of the patched RTL and of the final netlist | no unknown | pass | eco2-5 |
| pins at release 1.0's positions (`make eco2-pins-check`; `make lef-pins` on the abstract) | equal | 534 of 534 placed there; 536 of 536 abstract pins equal | eco2-5 |
| SRAM clock chains after the trim (placement estimates, slow) | within 20 ps of plan | -18 to +19 ps (10 changes) | eco2-5 |
| global-route overflow | 0 | 0 | eco2-5 |
| setup after global route (flow's parasitics) | near 0 | +0.006 ns after repair (-0.703 before, 76 endpoints) | eco2-5 |
| detailed-route violations | 0 | 0 | eco2-5 |
| ECO rounds on the routed design end with nothing to change | within four rounds | the second round (18 drivers and 1 hold endpoint in the first) | eco2-5 |
| setup slack, func, slow (sign-off) | 0 or better | +0.236 ns | eco2-5 |
| hold slack, fast (sign-off) | 0 or better | +0.051 ns func, +0.009 ns shift | eco2-5 |
| final netlist against the patched RTL (sign-off `rtl`), crossings | every register paired, every crossing listed | 7 of 7 and 8 of 8 items pass | eco2-5 |
| DRC, LVS, antenna, electrical, IR, power (sign-off) | clean | pass (IR 0.107% on `VDD`, 0.10% on `VSS`; worst slew 0.572 ns at an SRAM input, limit 0.595; power 83.0 mW, an estimate at the typical corner) | eco2-5 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (30 checks, `record` written); `--release`: SIGNOFF PASS (31 checks, `record` 19 of 19) | eco2-5 |
| own checks of `make signoff-eco2` (views, skew schedule, SRAM hold, reset timing, hold-buffer share, clock-pin slew, current density, scan shift, four-state netlist simulation) | pass | all pass; views within 1.5 ps of flat timing, hold buffers 0.10% of cell area, SRAM hold 0.133 ns or more at fast, clock-pin slew 0.188 ns slow | eco2-5 |
| SRAM clock pins against plan (`make clock-schedule-final`) | within 150 ps | -16 to +112 ps slow, -66 to +19 ps fast (the skew table of `make views`: -39 to +105 ps and -65 to +6 ps) | eco2-5 |

`doc/layout_eco2.png` shows run eco2-5's final layout (`make
eco2-own-layout-image`).

Listed, though no check fails: shift hold at fast is +0.009 ns at a
write-pointer synchronizer of port 0 (`u_port0.u_fifo.u_wr_gray_sync`); the
ECO rounds' hold sessions read it about 4 ps higher than sign-off, so their
threshold of 10 ps did not reach it. The free-list SRAM's clock pins come
out 77 to 96 ps later after routing than on the trim's placement estimates,
since their chain's wire goes round the link SRAM, which the estimate does
not see; the trim does not correct for that. Also listed: the directed
tests' reliance on fixed phases and latencies and `reset_edges` running in
the local bench only (the verification page's known gaps), and
`test_mode_ports` resetting only after the traffic has drained.

## Release 1.1 (ECO 1, the error log)

Release 1.2 is to replace release 1.1, whose RTL it contains. Since commit
71d988c, `make signoff` and CI leave ECO 1's level out. Its flow and checks
below stay in the tree and run at commit e17a215.

Revision 1.1 adds two read-only registers that hold the first corrected and
the first uncorrectable error event since they were last cleared, with the
bank, word address and the unit that found it (`ECC_CORRECTED_ADDR` at
0x198, `ECC_UNCORRECTABLE_ADDR` at 0x194), and `VERSION` reads
0x5643_0101. It is made as a functional ECO on release 1.0's final
database: release 1.0's RTL, bench, model, constraints and flow are
unchanged (their stage hashes are run release-1's), every RTL, bench and
model change is a patch in `eco/eco1/`, and `make eco1` is a scripted stage
that copies the changed registers' cones into the released layout. Pins,
pin order, outline, placement and the clock tree stay as released, except
for the new flops and the swept gates. The specification's section ECO 1
gives the design and derives the targets; the integration notes say what
changed for the chip (nothing at the pins).

![Layout of vcb, run eco1-1](doc/layout_eco1.png)

The picture shows ECO 1's final layout (run eco1-1) with the 1,062 new
cells of the ECO's list highlighted (its 26 antenna diodes are not in the
list), without the wiring: the new read-data cones beside the
AXI read registers in the south-west, the error log north-east of them and
the frame reader's queue towards the centre.

Release 1.1 is declared at commit e17a215 (run clean-3's commit): its
hand-off is the final layout that `make eco1` builds there and the views
that `make views` writes from it. That layout is run clean-2's at dc45fb3,
where release 1.1 was declared first: the final databases are equal byte
for byte, the GDS files by KLayout's comparison, and e17a215 adds the
four-state simulation's second part (each reset alone) to the own checks. It is **not signed off**: `signoff run
signoff/vcb_eco1.toml` ends in SIGNOFF OPEN, with `equiv` open under a
`tool:` row, and `--release` cannot pass while it is. Run eco1-1 (`runs/eco1-1.rst`) built
the ECO with `make eco1` on release-1's database: 1,088 cells added (896
copied cone gates, 61 flops, 48 ties, 26 fanout and 28 repair buffers, 3
round buffers, 26 antenna diodes), 517 gates swept, no release cell moved or
resized, no new clock leaf buffer, and detailed routing and antennas clean.
The first sign-off run found one setup miss of -0.359 ns: the ECO had put
seven new flops' reset pins on the reset tree's root net, which a nand2_1
drives. A scripted round on the routed layout (`eco1_round`) now gives new
loads on release nets short of slack a buffer beside the driver.

One `make signoff` from a clean checkout of commit dc45fb3 with an empty
`build/` on eight threads (run clean-2, `runs/clean-2.rst`, signoff 1.6d)
built both levels and ran every check in 3 hours and 19 minutes. Release
1.0 ended in **SIGNOFF PASS** again (31 checks, `lock` and `record`
included, its figures run release-1's). ECO 1's stages gave the final
layout of run eco1-1 (the same stage stamps), and `signoff run
signoff/vcb_eco1.toml --record` on it passed 29 checks, `lock`, `drc` and
`lvs` among them, and left only `equiv` open: **SIGNOFF OPEN**. Setup
+0.197 ns (func, slow), hold +0.030 ns func and +0.019 ns shift at fast, IR
drop 0.13%, 83.2 mW; the figures that `--record` wrote equal the committed
rows of `runs/signoff.csv`. Every own script passed on both layouts, the
views and the pin comparison with release 1.0 included. Run clean-1 at
commit 2989c43 had done the same up to the sign-off of `vcb_eco1`, when the
machine was shut down. Run clean-3 (`runs/clean-3.rst`) did it again at
commit e17a215 in 3 hours and 23 minutes, with the four-state simulation's
second part: the same verdicts (release 1.0 **SIGNOFF PASS**, 31 checks;
ECO 1 **SIGNOFF OPEN**, 29 passed, `equiv` open), the same figures and
stage stamps, and every own script passing on both layouts.

`equiv` stays open as a `tool:` row: the signoff command's prover stops at a
fixed conflict limit (the same 28 registers at patience 4 and at 16, and no
setting raises the limit), where the layout keeps release 1.0's XOR trees
and the resynthesized netlist groups them otherwise. Tried again with
signoff 1.6d in run clean-2, and once more on that run's build
(`--only equiv`, `runs/clean-2.rst`), in run clean-3, and on ECO 1's layout
rebuilt beside runs eco2-3 and eco2-4 (`--only equiv`, 730 s in eco2-4), and
once more on that layout in the session of run eco2-5 (639 s), it
left the same 28 registers undecided and no others. The project's own `make eco1-equiv-open` stands in for those 28
registers only: it proves their next states on the final netlist equal to
the resynthesized netlist by ABC fraiging and then a BDD a cone (28 of 28
in runs clean-2, clean-3 and eco2-4), and `make eco1-equiv-open-selftest` shows it fail when two
of them trade D nets. Open, in `signoff/pending`: `equiv` (tool) and
`--release`: run on clean-2's and clean-3's builds after their `--record`,
`signoff run signoff/vcb_eco1.toml --release` ended in SIGNOFF FAIL both
times, with 30 checks passing (`record` within the recorded figures) and
`equiv` failed, since the release bars every open item.

| target (release 1.1) | specification | measured | run |
|---|---|---|---|
| cells added (sign-off `frozen` figure) | 1,650 at most | 1,062 (1,088 with the antenna diodes) | eco1-1, commit 736c3fe |
| cells removed | 600 at most | 517 | eco1-1 |
| release cells moved or resized | 0 | 0 (sign-off `frozen` passes) | eco1-1 |
| nets rerouted (sign-off figure) | 6,500 at most | 3,125 (1,980 touched by the ECO) | eco1-1, commit 736c3fe |
| new clock leaf buffers | only where no leaf has room | none | eco1-1 |
| global-route overflow | 0 | 0 | eco1-1 |
| detailed-route and antenna violations | 0 | 0 | eco1-1 |
| setup slack, func, slow (sign-off) | 0 or better | +0.197 ns (release-1 +0.243) | eco1-1, commit 736c3fe; clean-2, commit dc45fb3; clean-3, commit e17a215 |
| hold slack, fast (sign-off) | 0 or better | +0.030 ns func, +0.019 ns shift | eco1-1, commit 736c3fe; clean-2, commit dc45fb3; clean-3, commit e17a215 |
| `frozen`, `electrical`, `gatesim`, `rtl` (sign-off) | pass | pass | eco1-1, commit 736c3fe |
| IR drop, routing (sign-off) | pass | pass, 0.13% | eco1-1, commit 736c3fe |
| `power` (sign-off) | pass | pass | eco1-1, commit 736c3fe |
| `equiv`, final netlist against the resynthesized one | every register decided | **28 of 8,020 undecided** (SEC-DED cones the ECO did not touch; open, `tool:` row); the own proof of those 28 passes | eco1-1, whole run at commit 2989c43; clean-2 at dc45fb3 and clean-3 at e17a215 (signoff 1.6d); `make eco1-equiv-open` |
| whole sign-off run of the final layout | SIGNOFF PASS | **SIGNOFF OPEN**: 29 passed (`lock` included), `equiv` open | clean-2 and clean-3, `make signoff` from an empty build at commits dc45fb3 and e17a215 |
| `signoff run signoff/vcb_eco1.toml --release` | SIGNOFF PASS | **SIGNOFF FAIL**: 30 passed, `equiv` failed (its `tool:` row is barred in a release) | clean-2's and clean-3's builds, commits dc45fb3 and e17a215 |
| LVS on the final layout (sign-off) | clean | pass | eco1-1, commit 736c3fe |
| DRC on the final layout (sign-off) | clean | pass, no violation (SRAMs as black boxes; density not checked, as the check notes) | eco1-1, whole run at commit 2989c43; clean-2, commit dc45fb3; clean-3, commit e17a215 |
| own checks of the ECO layout: views against flat timing, clock schedule (SRAM pins within 150 ps of plan), SRAM hold, reset timing, hold-buffer share, current density, TopMetal2, utilization, clock-pin slew, four-state simulation of RTL and netlist, queue proof | pass | all pass (views within 1.6 ps of flat timing; SRAM clock pins -25 to +82 ps slow, -57 to +11 ps fast) | eco1-1, commit 736c3fe; clean-2, commit dc45fb3; clean-3, commit e17a215 |
| abstract's pins equal release 1.0's (`make lef-pins`) | equal | 536 of 536 | eco1-1, commit 736c3fe; clean-2, commit dc45fb3; clean-3, commit e17a215 |
| scan shift through every chain, new chain order | pass | pass (8 chains, 8,020 flops, 61 new) | eco1-1, commit 736c3fe; clean-2, commit dc45fb3; clean-3, commit e17a215 |
| error-log tests on their bad inputs | each bug caught | 8 of 8 | `make eco1-bench-selftest`, commit cb7a497 |
| queue proof | proved, bad input fails | proved; bad input fails at step 5 | `make eco1-queue` |
| mutants on the patched copy | survivors only where proved or argued | the two release survivors, none in new logic | CI, commit 8efb562 |

Listed for release 1.1, though no check fails: hold in shift mode at fast
is +0.019 ns on the ECO layout, at the downlink FIFO's read-pointer
synchronizer, as in release 1.0 (+0.022 ns there); the error-log tests find
their cycles through fixed latencies, and `log_abort` catches a queue fault
in its trials with one read in flight only, since a bug that mishandles
both discarded reads of an abort with two in flight falls back into step
by itself (the verification page's known gaps); the own stand-in for `equiv` judges only
the 28 listed registers, in functional mode, from the netlist that the flow
writes rather than the database; sign-off's DRC reads the SRAMs as black
boxes and did not check density; the four-state simulation resets each
domain alone once, at one moment each, under a moderate load, and does not
simulate scan mode.

Run clean-4 (`runs/clean-4.rst`) built release 1.0's level once more from
an empty `build/` with `make eco`, at low priority beside ECO 2's layout,
with the same stage stamps, and `make signoff-release` on it ended in
SIGNOFF PASS (31 checks, `record` 19 of 19) with every own script passing.

Release 1.0's level still signs off on the same build: run rebuild-2
rebuilt its stages from an empty `build/` at commit d83e763 (byte for byte
release-1's database), and `make signoff-release` at commit 1865018 ended
in SIGNOFF PASS with every own script passing and `record` within release-1's
figures. Runs clean-1 (commit 2989c43), clean-2 (commit dc45fb3) and
clean-3 (commit e17a215) built it again inside one `make signoff` from an
empty `build/`, and all three ended in SIGNOFF PASS with `record` passing.

## Release 1.0

Run release-1 built the design with `make signoff` as one command, from a
clean checkout of commit c7f3a21 with an empty `build/`. `signoff run
signoff/vcb.toml --record` on its final layout ended in **SIGNOFF PASS**,
with every check passing in both modes (`func`, `shift`) at the slow and
fast corners, and every own script in `make signoff` passed, the comparison
of the timing models with flat timing included (largest difference 1.5 ps,
where run rebuild-1 had 33.7 ps), with `signoff/pending` empty. The design is
**signed off** at commit c7f3a21 (release 1.0). The rows that `signoff/pending`
holds now are release 1.1's (above). `make signoff` from an empty
`build/` at commits dc45fb3 (run clean-2) and e17a215 (run clean-3) signed
release 1.0 off again with the same figures.

Later commits add only the bench's `last_read` test, the formal proof of
the `rid` survivor, documents and run records; no stage input of the flow
changed, so their stage hashes are c7f3a21's. At commit 4e2a8f9 `signoff
run --only design,bench,coverage,mutants` passed (19 of 20 control mutants
caught, 29 of 30 over all), where the release run's draw, on the bench of
c7f3a21, caught 18 of 20.

The rows below come from run release-1 (`make signoff` at commit c7f3a21
from an empty `build/`; see `runs/release-1.rst`) and from the bench on the
RTL.

| target | specification | measured | run |
|---|---|---|---|
| downlink word rate (words per `dl_ready` cycle) | 1.0 | 1.0 (5,698 of 5,698) | bench `workload`, RTL |
| die outline, fixed at RTL freeze | 3,524,000 to 3,526,000 um² | 3,525,041.7 um² (2,366.88 x 1,489.32 um) | release-1 |
| utilization (cells and SRAMs) | 52% at the floorplan | 56.78% final | release-1 |
| global-route overflow | 0 | 0 | release-1 |
| setup after global route (flow's parasitics) | near 0 | -0.121 ns, one endpoint | release-1 |
| detailed-route and antenna violations | 0 | 0 | release-1 |
| setup slack, func, slow (sign-off) | 0 or better | +0.243 ns | release-1 |
| hold slack, fast (sign-off) | 0 or better | +0.052 ns func, +0.022 ns shift | release-1 |
| final netlist against the RTL (sign-off `rtl`) | every register paired | 7 of 7 items pass | release-1 |
| DRC, LVS, antenna, electrical, IR, power (sign-off) | clean | pass | release-1 |
| clock-network pin slew (own check, both modes) | 0.25 ns at most | 0.179 ns slow, 0.128 ns fast | release-1 |
| clk_core insertion at slow | 3.0 ns at most | 2.687 ns | release-1 |
| unscheduled clk_core registers' spread | 0.6 ns at most | 0.352 ns slow, 0.177 ns fast | release-1 |
| clk_cfg mean against clk_core mean | within 0.3 ns | -0.263 ns | release-1 |
| SRAM clock pins against plan (1.1 and 0.46 ns before the mean) | within 150 ps | -45 to +73 ps slow, -57 to +4 ps fast | release-1 |
| hold at SRAM inputs (own report) | 0 or better | +0.261 ns slow, +0.118 ns fast | release-1 |
| core reset recovery and removal (own report) | 0 or better | +4.94 / +1.59 ns slow, +6.81 / +0.61 ns fast | release-1 |
| hold-buffer share of standard-cell area | under 8% | 0.15% | release-1 |
| current density against the LEF's DC limits (estimate, vectorless) | ratio under 1 | 0.245 (VDD Metal1) | release-1 |
| TopMetal2 | empty | empty | release-1 |
| scan shift, every flop at its defined chain position | pass | 8 chains, 7,959 flops | release-1 |
| four-state simulation: control outputs after reset, data outputs while valid, each reset alone under load | no unknown | pass on the RTL and the final netlist | release-1 (resets together); clean-3, commit e17a215, with the second part (each reset alone) |
| timing models against flat timing (own check) | within 20 ps or 3% | largest 1.5 ps slow, 0.9 ps fast | release-1 |
| power in the bench workload (sign-off `power`) | see the specification | 82.7 mW (estimate: typical corner, no glitch power) | release-1 |

Sign-off figures come from `signoff run signoff/vcb.toml` on the final
layout, with parasitics extracted by the command itself. Clock figures come
from the hand-off views (`make views`, one corner a session), SRAM-hold,
reset and current-density figures from the project's own scripts on the
same layout, extracted with the platform's rules; the current density rests
on a vectorless activity of 0.2 per cycle and is an estimate. Excerpts of
the reports are in `runs/release-1/`.

Closed: the specification and review table, the protocol models, the
reference model, the RTL (frozen, duplicate registers removed), the bench
(twelve runs holding fourteen tests, PC4 and the reader's last-read case
reached on purpose, coverage and mutants at their bars), the floorplan with
its checks, port buffers beside their pins, the clock trees with the
clock-path transition limit and the SRAM clock schedule, the reset trees,
routing to GDS with a scripted ECO, every sign-off check in both modes, the
hand-off views with their checks, and every own check (each seen to fail on
its bad input in `tests/cases/`, in its `-selftest` target, or as a task
of the `rid` proof).

Listed, though no check fails: hold in shift mode at fast is +0.022 ns,
at the downlink FIFO's read-pointer synchronizer, which in shift mode is
timed between two branches of the one tester clock (13 ps thinner than in
rebuild-1); the clk_cfg register mean sits 0.263 ns under the clk_core mean
against a limit of 0.3 ns. Survivors of the mutant draw are listed on the
verification page: the bank's `rid` without its reset is proved harmless by
`make rid-reset` but stays a survivor of the draw, and `deq_fire` without
its count check is argued, not proved. The `last_read` test leans on fixed
latencies, and a build without the probe (as sign-off builds the bench)
would pass without reaching its case if they changed. Sign-off's `rtl`
check rests 302 of 25,976 compare points on random simulation, and its DRC
did not check density.


Release 1.0 is declared at commit c7f3a21, the commit of run release-1.
Releases are named by their commit.
After `make signoff` had ended in SIGNOFF PASS with nothing open,
`signoff run signoff/vcb.toml --release` in the same checkout, against the
figures that `--record` had just written, ended in **SIGNOFF PASS** (see
`runs/release-1.rst`, which also records a first `--release` run against
rebuild-1's figures that failed only the record comparison). Nothing stays
listed in `signoff/pending`. The weaknesses above are listed, not open
items.

The hand-off views are built by `make views` into `build/views/`: the GDS,
the LEF abstract (read back against the GDS), netlists with and without
supply pins, SPEF per corner, Liberty per mode and corner (each compared
with flat timing), SDC per mode and the skew schedule. The integration
notes describe each file and what the chip must provide around the block.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 with pytest, SymbiYosys with z3,
and rumur for the protocol models. The IHP SG13G2 kit is read from `$PDK_ROOT`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, in two groups side by side: ECO 2's flow through global placement with the pin comparison, the floorplan checks and their bad inputs, the four-state simulation of the placed netlist and the early sign-off run, then release 1.0's flow through the floorplan and its early sign-off run; and the model tests, the four-state simulation and its bad input, the `rid` proof, sign-off `lock`, `design` and `bench` of release 1.0, ECO 1's patched copy and the queue proof, then ECO 2's patched copy, model tests, four-state simulation, its directed tests on release 1.1's RTL, and sign-off `lock`, `design`, `bench`, `coverage` and `mutants` of level `vcb_eco2` |
| `make bench` | the twelve bench runs of release 1.0 in Verilator; `make bench-selftest` runs `scrub_hold` and `last_read` on their bad inputs |
| `make eco2-src`, `eco2-bench`, `eco2-model`, `eco2-xcheck` | ECO 1's and then ECO 2's patches applied to a copy in `build/eco2/src`, and its sixteen bench runs, model tests and four-state simulation there |
| `make eco2-bench-before` | ECO 2's four directed tests on release 1.1's RTL with the bench patch; each must end in a failed check (`eco2-bench-before-selftest`, run at commit 9781369, shows the judgement failing on the repaired copy, where the four tests pass) |
| `make eco2-layout` | ECO 2's layout: release 1.0's flow on the patched copy into `build/flow_eco2/`, with release 1.0's pin positions and ECO rounds over every signal net; its final layout is `build/flow_eco2/results/ihp-sg13g2/vcb/eco/6_final.*` (run eco2-5, with the stage inputs of commit ea36c17) |
| `make eco2-pins`, `eco2-pins-check` | write `flow/eco2_pins.tcl` from release 1.0's pin placement, and compare ECO 2's placed pins with it (`eco2-pins-check-selftest` moves one pin, which must fail) |
| `make eco2-own-TARGET` | an own check or view target (`views`, `checks`, `reset-timing`, `scan-shift`, `xcheck-netlist`, `clock-schedule-final`, `sram-hold-final`, `layout-image` and their `-selftest` targets) on ECO 2's layout, with outputs in `build/*_eco2` |
| `make eco1-src`, `eco1-bench`, `eco1-model`, `eco1-xcheck` | ECO 1's patches applied to a copy in `build/eco1/src`, and its bench, model tests and four-state simulation there |
| `make eco1-bench-selftest` | each directed test of the error log on a copy of the RTL patch with its case broken (eight bugs, about 40 CPU-minutes, outside CI) |
| `make eco1-queue` | the proof of the frame reader's queue of reads in flight, with its bad input (SymbiYosys) |
| `make eco1-equiv-open` | the own proof, standing in for sign-off's undecided `equiv` points, of the next states of the registers in `signoff/vcb_eco1_undecided.txt` on ECO 1's final netlist against the resynthesized one; `eco1-equiv-open-selftest` is its bad input |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | release 1.0's flow stages into `build/flow/` |
| `make eco` | release 1.0's ECO rounds on the routed design; its final layout is `build/flow/results/ihp-sg13g2/vcb/eco/6_final.*` |
| `make eco1` | ECO 1 on release 1.0's final layout (resynthesis of the patched RTL, cone copy, placement, clock, scan, repair, routing, fill, GDS), then a round on the routed layout that buffers new loads on release nets short of slack; its final layout is `build/flow/results/ihp-sg13g2/vcb/eco1/6_final.*` |
| `make views` | hand-off views of release 1.1 into `build/views_eco1/` (`VARIANT=eco` gives release 1.0's in `build/views/`, `make eco2-own-views` release 1.2's in `build/views_eco2/`): GDS, LEF (read back against the GDS), netlists, SPEF per corner, Liberty per mode and corner (compared with flat timing), SDC per mode, the skew schedule; `make lef-pins` compares release 1.2's abstract's pins with release 1.0's (`LEF_PINS_AFTER=build/views_eco1/vcb.lef` for release 1.1's) |
| `make signoff` | both levels side by side: release 1.0's stages (at low priority) and `signoff run signoff/vcb.toml` with its own checks, and ECO 2's layout and `signoff run signoff/vcb_eco2.toml` (`SIGNOFF_RECORD=--record` renews its figures) with its own checks, then `lef-pins`; `signoff-release` and `signoff-eco2` run one level, and `signoff-eco1` runs ECO 1's level, which `make signoff` leaves out |
| `make checks`, `reset-timing`, `scan-shift`, `xcheck`, `xcheck-netlist`, `clock-schedule-final`, `sram-hold-final` | the own checks one by one, on ECO 1's layout (`VARIANT=eco` for release 1.0's); each has a `-selftest` target or a bad input in `tests/cases/` |
| `make rid-reset` | the proof that the banks' read-result number needs no reset of its own, with its two bad inputs (SymbiYosys) |
| `python3 -m pytest -q tests` | the reference model's tests |

`build/` holds every result and is not committed.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit
9781369 in 15 minutes (914 s) on four threads at low priority, beside the
first stages of `make signoff`'s two layouts, and on commit
d522958 in 30 minutes (1,824 s) on four threads at low priority beside run
eco2-3's layout; a run on ff5d0f4 was cut off when the machine restarted,
so that commit has no CI result. It passed on commit
7f50031, with ECO 2's current RTL patch, in 23 minutes on eight
threads beside a sign-off run (its mutant draw left only the two release
survivors), on edc2966 in 23 minutes (1,405 s) at low priority, and on
71d988c in 33 minutes (1,969 s) on four threads at low priority, beside
ECO 2's layout on eight threads; its flow group now runs ECO 2's flow
through global placement and release 1.0's through the floorplan. Before
that, CI passed on commit
5a8e796 in 16 minutes (971 s) on four threads, alone, and on e17a215, whose
four-state simulation has the second part with each reset alone, in 19
minutes (1,124 s) beside the first minutes of run clean-3's build on eight
threads; the placed netlist's four-state simulation (224 s) ran beside the
floorplan checks and the early sign-off run. It passed on 5a5aec4 in 19 minutes (1,143 s) on four threads, alone, on d4874bd in 20
minutes (1,186 s) beside a `--release` run, and on dc45fb3 in 17 minutes (1,015 s) beside the first hour of run
clean-2's build on eight threads, with the flow group and the function group side
by side (release 1.0's mutants and coverage left out, since its RTL and bench
are frozen, and ECO 1's level added). It passed on 2989c43 in 25 minutes
(1,510 s) beside a sign-off run and a build. A first run on 2989c43 failed in the
floorplan step because the steps of a run stopped before it still wrote into
the same build folder; it was run again from an empty one. Earlier CI passed
on 736c3fe in 20 minutes and on 8efb562 in 24, and took 29 minutes on
c1d6596 and 094ab5a, when everything ran in sequence. A run on 1865018 was
stopped: under `make -j 2` the job server held back sby's tasks, and 8efb562
starts the two groups as background shells instead. A run on c2f56c2 died
when the disk filled up.