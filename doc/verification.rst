============
Verification
============

The top-level bench (``tb/``) is written from this specification and drives
``vcb`` only at its ports. Its twelve runs pass in Verilator in about 16 s
together (``make bench``), and sign-off's ``bench``, ``coverage`` and
``mutants`` checks pass on it. This page lists what the bench does not reach,
so that nobody takes a passing run for more than it is.

Surviving mutants
=================

Two draws were run (the default and ``--seed 1``). Each caught 29 of 30
mutants over all modules and 18 of 20 in control logic, with one more proved
equivalent. The survivors, and why no port-level test reaches them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - ``u_bank0.rid`` never reset
     - ``rid`` is only used together with ``rvalid``, which is reset and
       loads on the same edge, so the unreset value is never seen.
   * - ``deq_fire`` without its count check
     - It matters only if the reader dequeues an empty channel. The reader
       dequeues exactly the cells of the scheduler's snapshot, and nothing
       else dequeues, so no input reaches it.
   * - ``issue_done`` never set (frame reader)
     - It needs fewer than two words reserved when a frame's last read is
       granted. That takes a downlink reset and exactly timed scrub
       collisions; 294 final grants over all runs and 600 extra downlink
       resets all had two reserved. It may be reachable, and no stimulus
       was found.
   * - ``evt_scrub_pass`` never reset (seed 1)
     - Observable in principle: a core reset in the one cycle in which a walk
       ends. That cycle comes 32,768 cycles after reset and was not
       targeted.
   * - ``read_word`` never reset (seed 1)
     - The first frames after a core reset are idle frames, and an idle frame
       clears ``read_word`` before it is used.
   * - ``!fifo_wr_rst_n`` in a port's clock-gate enable (seed 1)
     - Redundant: ``ing_ready`` is reset by the same signal, and its inverse
       already keeps the gate open.

Known gaps
==========

- At ``NUM_VC`` = 4 each port owns one channel, so the flush of one channel
  while its port streams to another cannot arise, and no run covers it.
- The scrub write-back meeting a waiting port write (protocol case PC4) is
  reached only by chance: a copy of the RTL that lets port writes into the
  scrub hold still passed the ``ecc`` run on three seeds. The link pipeline
  model covers the rule.
- ``IDLE_FRAMES`` is checked within two frames, and ``VC_FRAMES`` and
  ``PORT_PACKETS`` within ranges around the resets.
- The scan shift simulation (``make scan-shift``) checks connectivity,
  scan enables, inversion and the lockup latches with a fixed clock-to-output
  delay on every flop. It does not check shift timing, which sign-off's
  ``shift`` mode covers, and would pass two flops swapped within a chain.
- The four-state simulation (``make xcheck``) runs the RTL, not the final
  netlist, for 12 us after reset.
