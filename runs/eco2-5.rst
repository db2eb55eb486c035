eco2-5: ECO 2's layout with its SRAM clock chains trimmed, signed off
=====================================================================

``make eco2-layout NUM_CORES=8`` at commit ea36c17 on run eco2-4's build
folder, then ``make signoff-eco2 SIGNOFF_RECORD=--record SIGNOFF_JOBS=10
NUM_CORES=4`` and ``signoff run signoff/vcb_eco2.toml --release -j 10 --out
build/signoff/vcb_eco2_release`` on the same layout. Release 1.0's stage
hashes are unchanged by ea36c17, and its layout was not built again.

Commit ea36c17 makes two changes to ECO 2's stage inputs. The clock-tree
stage runs ``flow/cts_post_trim.tcl``, which trims the SRAM clock chains
(``flow/sram_trim.tcl``) between the tree's finishing and the timing
repair, and the ECO rounds put a delay cell at endpoints under 10 ps of hold
slack at fast, where they used 5 ps. Synthesis, floorplan and placement kept
run eco2-4's stamps; the clock tree ran from 16:27 to 16:41, global routing
to 16:45, detailed routing to 17:07, finishing to 17:11 and the ECO rounds to
17:30.

Why the trim
------------

In run eco2-4 the free-list SRAM's port A clock pin ended +0.150 ns from its
plan at slow (``make clock-schedule-final``), a fraction of a picosecond
past the specification's 150 ps. ``clock_tree.tcl`` had left that chain 65
ps late on placement estimates: its three padding rounds add or remove one
``sg13g2_buf_4`` of about 0.14 ns at a time, which is wider than their band
of +-55 ps (the rounds read misses of 0.087, 0.123 and 0.076 ns and changed
four chains in each). Routing then added 85 ps more to that chain than the
estimate: its wire from ``sram_clock_8_4`` (1177, 1009) to the pads in front
of the last buffer (1198, 1315) crosses the link SRAM, which the estimate
ignores and the router goes round. In runs eco2-4 and release-1, routing
moved the free-list pins 50 to 86 ps later against their estimate, and the
others -55 to +57 ps.

The trim changes one pad at a time, to whichever of ``sg13g2_buf_1``,
``_2``, ``_4``, ``_8`` or ``sg13g2_dlygate4sd1_1``, or a stage added or
removed in front of the last buffer, brings the pin closest to its target,
until each pin is within 20 ps on placement estimates. A trial is read
without a new estimate of the parasitics (6 s) and a new timing update (6
s): a first form that estimated after every trial took 1,464 s on run
eco2-4's tree, this one 398 s. Pads that sit on the chain's long wire are
changed only after an estimate of their own. On run eco2-4's tree, loaded
alone before the run, and then in the run itself (the same result)::

    Clock tree: trim u_bank0.u_code.u_mem/A_CLK +0.026 -> -0.017 ns, swap 0 sg13g2_buf_8
    Clock tree: trim u_bank1.u_code.u_mem/A_CLK +0.025 -> -0.018 ns, swap 0 sg13g2_buf_8
    Clock tree: trim u_bank2.u_code.u_mem/A_CLK +0.049 -> +0.019 ns, swap 1 sg13g2_buf_1
    Clock tree: trim u_bank3.u_code.u_mem/A_CLK +0.056 -> +0.026 ns, swap 1 sg13g2_buf_1
    Clock tree: trim u_bank3.u_code.u_mem/A_CLK +0.026 -> +0.014 ns, swap 0 sg13g2_buf_8
    Clock tree: trim u_qm.u_free.u_mem/A_CLK +0.065 -> +0.035 ns, swap 1 sg13g2_buf_1
    Clock tree: trim u_qm.u_free.u_mem/A_CLK +0.035 ns, swap 1 sg13g2_buf_2 undone at +0.035
    Clock tree: trim u_qm.u_free.u_mem/A_CLK +0.035 -> +0.023 ns, swap 0 sg13g2_buf_8
    Clock tree: trim u_qm.u_free.u_mem/A_CLK +0.023 ns, swap 1 sg13g2_buf_8 undone at +0.026
    Clock tree: trim u_qm.u_free.u_mem/A_CLK +0.023 ns, swap 1 sg13g2_buf_4 undone at +0.026
    Clock tree: trim u_qm.u_free.u_mem/A_CLK +0.023 -> +0.004 ns, swap 1 sg13g2_buf_2
    Clock tree: trim u_qm.u_free.u_mem/B_CLK +0.053 -> +0.025 ns, swap 1 sg13g2_buf_1
    Clock tree: trim u_qm.u_free.u_mem/B_CLK +0.025 -> +0.013 ns, swap 0 sg13g2_buf_8
    Clock tree: trim pass 1, target 1.279 ns, 10 changes, worst miss 0.019 ns after legalizing

Three trials were not borne out by the estimate after them and were undone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Note
   * - clock tree, before its repair
     - -0.223
     - -0.3
     - 2 endpoints; +0.155 after
   * - global routing, before and after repair (flow's parasitics)
     - -0.703, then +0.006
     - -13.8, then 0.0
     - overflow 0; 76 endpoints repaired, 25 hold buffers
   * - detailed routing
     -
     -
     - 0 violations, 0 antenna violations
   * - final, after the ECO rounds (flow's report)
     - 0.00
     - 0.00
     - 63,482 cells, 1,066,360 um² of standard cells

The ECO rounds converged in two::

    round 1: 63227 nets checked, 18 drivers and 0 SRAM loads to buffer
      hold  u_bank2.mem_din_q[8]$_DFF_P_/SCD  -0.0172 (setup 5.2129 in func)
      hold  u_bank2.mem_din_q[8]$_DFF_P_/SCD  -0.0172 (setup 29.9370 in shift)
      delay eco_hold_18 beside load u_bank2.mem_din_q[8]$_DFF_P_/SCD
      19 buffers, 38 nets routed again
    round 2: 63246 nets checked, 0 drivers and 0 SRAM loads, 0 hold endpoints under 0.010 ns
    ECO: nothing to change

The skew schedule
-----------------

``make clock-schedule-final`` (extracted with the platform's rules)::

      sink                         plan slow achieved     miss plan fast achieved     miss
      u_bank0.u_code.u_mem/A_CLK      1.274    1.284   +0.010    0.597    0.585   -0.012
      u_bank0.u_data.u_mem/A_CLK      1.274    1.309   +0.035    0.597    0.595   -0.002
      u_bank1.u_code.u_mem/A_CLK      1.274    1.291   +0.016    0.597    0.599   +0.002
      u_bank1.u_data.u_mem/A_CLK      1.274    1.330   +0.056    0.597    0.608   +0.011
      u_bank2.u_code.u_mem/A_CLK      1.274    1.305   +0.031    0.597    0.564   -0.033
      u_bank2.u_data.u_mem/A_CLK      1.274    1.258   -0.016    0.597    0.532   -0.066
      u_bank3.u_code.u_mem/A_CLK      1.274    1.291   +0.017    0.597    0.560   -0.037
      u_bank3.u_data.u_mem/A_CLK      1.274    1.261   -0.013    0.597    0.538   -0.060
      u_qm.u_free.u_mem/A_CLK         1.274    1.358   +0.084    0.597    0.599   +0.002
      u_qm.u_free.u_mem/B_CLK         1.274    1.386   +0.112    0.597    0.616   +0.019
      u_qm.u_link.u_mem/A_CLK         1.274    1.327   +0.053    0.597    0.571   -0.026
      u_qm.u_link.u_mem/B_CLK         1.274    1.321   +0.047    0.597    0.565   -0.033
    CLOCK SCHEDULE PASS

The free-list pins moved 77 and 96 ps later in routing against their
trimmed estimates (+0.007 and +0.016), as in run eco2-4. The skew table of
``make views`` puts the twelve pins at -39 to +105 ps from plan at slow and
-65 to +6 ps at fast.

Sign-off
--------

``make signoff-eco2 SIGNOFF_RECORD=--record SIGNOFF_JOBS=10 NUM_CORES=4``
from 17:31: SIGNOFF PASS vcb_eco2, 30 checks passed (rebuilt, levels and
faults not applicable, record written to ``runs/signoff.csv``), DRC 2,434 s,
and every own check passed, so the command ended with status 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2-4
     - eco2-5
   * - setup slack, slow (``func``)
     - +0.146 ns
     - +0.236 ns, at the enable of ``u_framer.u_gate.u_cell``
   * - hold slack, fast (``func``)
     - +0.048 ns
     - +0.051 ns, at ``u_port0.u_packer.request[4]``
   * - hold slack, fast (``shift``)
     - +0.004 ns
     - +0.009 ns, at ``u_port0.u_fifo.u_wr_gray_sync.meta[2]``
   * - worst slew at slow
     - 0.556 ns
     - 0.572 ns at ``u_qm.u_free.u_mem/A_DIN[4]`` (limit 0.595)
   * - power in the workload (estimate, typical corner)
     - 83.0 mW
     - 83.0 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.28 and 1.20 mV
     - 1.28 mV (0.107%) and 1.20 mV (0.10%)
   * - standard-cell area
     - 1,066,370 um²
     - 1,066,360 um²

The own checks: views against flat timing (1,026 arcs a mode and corner,
largest difference 1.5 ps at slow, 0.9 ps at fast), clock schedule (above),
SRAM hold (worst 0.133 ns at fast, ``u_bank1.u_data.u_mem``), reset timing,
hold buffers 0.10% of the cell area, current density (worst ratio 0.263,
``VDD`` Metal1, an estimate from vectorless activity), TopMetal2,
utilization, clock-pin slew (0.188 ns slow, 0.131 ns fast, limit 0.25),
scan shift through 8 chains of 1,001 to 1,002 flops, four-state simulation
of the patched RTL and of the final netlist, ``eco2-bench-before`` (each of
the four tests fails on release 1.1's RTL) and the queue proof with its bad
input. ``make lef-pins`` found the abstract's 536 pins equal to release
1.0's, and ``make eco2-pins-check`` the 534 placed pins where
``flow/eco2_pins.tcl`` puts them.

The shift hold figure is still small. The ECO rounds' sessions read that
endpoint about 4 ps above sign-off, so it stayed over their 10 ps threshold
and got no delay cell.

Release run
-----------

``signoff run signoff/vcb_eco2.toml --release -j 10 --out
build/signoff/vcb_eco2_release`` from 18:22 on the same layout, after the
``--record``: SIGNOFF PASS vcb_eco2, 31 checks passed, ``record`` 19 of 19
within the recorded figures, in 12 minutes (DRC 727 s). Its DRC notes that
the kit's extra rules were not run, since this is a release of over 10,000
cells, and that the SRAMs are black boxes.

ECO 1's ``equiv``, tried again
------------------------------

``signoff run signoff/vcb_eco1.toml --only equiv --out
build/signoff/vcb_eco1_equiv_s12`` at commit e8e5fa9, on ECO 1's layout of
run eco2-4 (``make eco1`` had nothing to do): SIGNOFF PARTIAL, ``equiv``
open at 5 of 6 items (639 s), the same 28 registers undecided.
