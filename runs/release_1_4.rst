Release 1.4
===========

Release 1.4 mends five faults that release 1.3 shows at its ports (design
review G1 to G5) and has a layout of its own, built by the full flow from
``rtl/``. Two faults let a message or a queuing read write a port-table
entry that the host had rewritten after their table access, one returned a
cleared value from a register read that a core reset met, and two were
reset-domain crossings in the front ends. The identification register reads
``4D52_0104``. Release 1.3's ECO (``eco/``) is no longer part of the build.

The record run, run M, renewed the figures of ``runs/signoff.csv`` on the
working build in two parts, ``signoff run signoff/modena_rm.toml --record
--only ...``: the layout, timing and decks checks but ``drc``, and then the
bench, coverage, mutants, gate-level simulation, power, IR drop and goals on
the same layout. The ``drc`` check with the kit's extra rules ran alone on
that build. The release run, run N, is ``make signoff SIGNOFF_FLAGS="-j 8
--release"`` from a clean clone with an empty build folder.

The faults and their mends
--------------------------

G1 and G2 have one cause. A message stream kept the entry that it read at
its port-table lookup, and published by a masked write of ``slot`` or
``tail`` into whatever entry the index held by then; the host read wrote
``head`` at its end in the same way. The host's documented sequence for
setting a port up again (disable, state, configuration) therefore lost to
a message or a read in flight. Each stream now holds the index of its entry,
and a register write to that entry's configuration half sets a drop flag one
cycle after the write reaches the table: the stream's queued words are
cancelled, no further data word is written, the publish is masked and the
message counts in ``port_miss``. The port manager keeps the same flag for
the host read and cancels its ``head`` write. A publish waits one cycle
after each configuration write, since the flag is taken from registered
signals to keep the port table's arbitration off the path.

G3 came from the register port's read data, which the core reset cleared
while the done level set with it was already in the host's synchronizer.
The read data now has no reset, and the done level rises one core cycle
after the data is stored, so that a done level that a reset cuts short only
ever acknowledges a finished read. Every register access takes one core
cycle more.

G4 and G5 were resets that crossed into the other side of a front end
asynchronously. Each side now takes the other domain's reset through two
stages on its own clock (``rm_dual_reset_sync``), while its own reset still
clears it at once. The descriptor counts, which a reset clears at once on
the sending side, now cross in three stages, so that the receiving side is
in reset before a cleared count reaches it. The sign-off configuration gives
each reset port its own crossing entry with the way it is asserted.

Tests before and after the mends
--------------------------------

Each new test fails on release 1.3's RTL and passes on release 1.4's. The
failing lines on release 1.3's RTL, with each sweep run alone:

.. code-block:: text

   sampling reply (length 24, serial 7) matches no allowed message
   the disable dropped the message across 46 cycles only, fewer than the 250 in which its data words are written
   state 0003f01f fit no outcome
   register 0aa2 read 0000000e, expected 00000000
   read of 0c42 with a core reset 64 ns after reg_req: register 0c42 read 00000000, expected 4d520104
   rxa_tready changed to 0 off a net_clk edge
   RESET-EDGE FAIL b stage words ... at 274362.383 ns

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Case
     - Test
     - Release 1.3's RTL
     - Release 1.4
   * - G1
     - "port configured again under a message", a sampling port (run
       ``ports``) and a queue moved or emptied in place (run ``review``),
       from networks A and B and a reassembled datagram; every core cycle
       of the window for the datagram's sampling case (153 trials), every
       29th (networks A and B, 12 trials each) or 13th (the datagram's
       queues, 17 each) for the others; and one trial that gives a queue's
       old region to another port once the writes are acknowledged
     - fails every sweep
     - passes
   * - G2
     - "queuing read across a rewrite of its port" (run ``ports``), 8
       trials, ``head = tail = x`` for x from 0 to 79
     - fails
     - passes
   * - G3
     - "core reset during a register read" (run ``reset_core``), the reset
       0 to 400 ns after ``reg_req`` in 8 ns steps, on ``0C42``, a
       link-context high half and a port-table configuration half (153
       reads)
     - 15 reads acknowledged with 0
     - passes
   * - G4
     - ``make check-reset-edge`` on runs ``reset_net``, ``reset_core`` and
       ``reset_min``, resets at random points of the period; its failing
       case ``make test-reset-edge`` restores the old core-side reset
     - fails
     - passes, with 5 and 8 network resets during a hand-over on the two
       front ends
   * - G5
     - the bench's check that ``rx*_tready`` changes only at a rising
       ``net_clk`` edge or a fall of ``net_rst_n``, in every run
     - fails (476 times in run ``reset_core``)
     - passes

The bench's stream driver now follows the mended interface: a core reset
reaches the network side two or three ``net_clk`` edges later, and a frame
that has a beat taken in that gap is discarded. The phase of run
``registers`` that writes a port's configuration under a message now also
allows the message to be dropped, as the interface states.

Layout
------

The flow's clock stage now gives ``scan_en`` the ``sg13g2_buf_8`` that
release 1.3's ECO placed, and once the tree stands it puts every port
buffer and each clock's root buffer on the free site nearest its pin. The
estimate of the wires is taken again after the scan case analysis is lifted,
so that the repair buffers the ``scan_en`` net behind its port buffer.
Global routing leaves the port nets to the router's antenna bridges, the
ECO stage repairs setup to 0.15 ns on the extracted routes, and a macro
whose clock hung below a weaker tree buffer gives that buffer its own cell.

.. list-table:: Release 1.3 (run L) against release 1.4 (run M)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells synthesized, in the layout
     - 70,246, 92,345
     - 70,297, 92,906
   * - utilization before the clock tree, final
     - 61.82%, 63.46%
     - 61.89%, 63.62%
   * - setup, slow corner (sign-off)
     - +0.191 ns
     - +0.287 ns
   * - hold, fast corner (sign-off)
     - +0.077 ns
     - +0.091 ns
   * - power, sustained workload, typical corner
     - 41.053 mW
     - 41.271 mW
   * - static IR drop, VDD
     - 0.057%
     - 0.080% (0.96 mV)
   * - port skew, clock slew
     - 0.103 ns, 76.6 ps
     - 0.154 ns, 76.5 ps
   * - core clock spread over all sinks, slow (own check)
     - 0.472 ns
     - 0.390 ns
   * - ``scan_en`` pin capacitance, slow / typical / fast
     - 12.6 / 12.9 / 13.4 fF
     - 10.5 / 11.0 / 11.5 fF
   * - receive rate, port read, link-context access
     - 7.994, 6, 4
     - 8.012, 6, 4
   * - line and branch coverage, mutants
     - 99.5%, 94.5%; 28 of 30, 18 of 20
     - 99.5%, 94.7%; 28 of 30, 18 of 20

Of the 244 inputs, 101 present more than in release 1.3 at some corner, by
at most 2.29 fF (``time_us[14]``, slow corner), and 142 the same or less,
because every port buffer has a new place. ``make check-pin-caps`` holds
each to release 1.3's figure within 3.88 fF, the wire of the 20 um within
which the clock stage counts a port buffer as at its pin.

Verdict
-------

Run N took 36 minutes from a clean clone of commit 19d59fa with an empty
build folder: about 3 minutes to build the layout from the RTL, 31 minutes
of sign-off with the release bars, in both modes at the slow, typical and
fast corners, then the withdrawn-shape check, the proof of the routed
netlist and the own checks, and ``make`` exited 0. Its final DEF, GDS and
netlist are identical, byte for byte, to run M's (SHA-256
``eff0996a3b3334f6...``, ``e6bc1b1493615f6c...`` and ``3a751aeae9b46388...``),
and so is the final DEF of the CI dry run. The command's last lines:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1803 s
   PASS  mutants      2 of 2 items passed, 1914 s
   PASS  ir           2 of 2 items passed, 1932 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_rx_bytes_per_cycle=8.012 bench_port_read_cycles=6 bench_context_rmw_cycles=4 ... synth_cells=70297 ... power_mw=41.271 period_ns=8.928 setup_slack_ns=0.28691 hold_slack_ns=0.091252 ...
   SIGNOFF PASS modena_rm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutant draw is that of release 1.3, and the same four mutants survive
(1, 15, 93 and 107, each with its cause in ``signoff/pending``).

Own checks
----------

``make own-checks`` and ``make test-own-checks`` passed on run M's layout, and the own checks passed again in run N:
scan shift through all ten chains, no unknown one-bit output after any
reset on the RTL and the final netlist, clock spread within 0.5 ns (0.390 ns
at the slow corner), no TopMetal2 shape, the Gray-step monitor on all 12
runs, the reset-edge monitor on the three reset runs, and the pin
capacitances. Each failing case failed as expected. ``make check-route``
passed every gate. Its gate on unconstrained endpoints now counts an
endpoint as constrained where the timer finds a constrained path to it,
which covers the first stages of the new synchronizers, bounded by the reset
ports' ``set_max_delay``; the damaged layout still fails it.

The lockstep comparison with release 1.3 is no longer among the own checks.
Every register access of release 1.4 takes one core cycle more and the
descriptor counts cross in three stages, so every bench run differs from
release 1.3 from its first register access, by design.

Extra DRC rules
---------------

The release bars leave out the kit's extra DRC rules at this size. The
``drc`` check with them, ``signoff run signoff/modena_rm.toml --only drc -j
4``, ran on run M's build, whose final GDS is identical, byte for byte, to
run N's (SHA-256 ``e6bc1b1493615f6c...``). It ran the 862 KLayout rules
beside runs M and N and the CI dry run, and found no violation:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6018 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

CI
--

A CI dry run (a clean clone of 19d59fa, an empty HOME and ``bash .ci/run``)
passed in 22 minutes, beside run N and the extra DRC rules. Its final DEF is
run M's.

Open items
----------

Nothing that sign-off judges is open. The project's own items are those of
the README's Open section. Release 1.4 changes these:

- The pin capacitance of 101 inputs is up to 2.29 fF above release 1.3's,
  so the chip must take the new views.
- Release 1.3 and 1.4 are no longer compared in lockstep.
- The bench's runs took 44 s in sign-off's simulator in runs M and N.
