Design review
=============

This table holds every failing case found against the plan and the design,
each with its severity, its fix and the test or run that covers it. Cases R1
to R9 come from the review of the plan, which worked from the requirements
and the plan alone and showed each finding by a concrete failing case; the
plan was fixed before the RTL was written. A second reading of the plan gave
cases S1 to S4, which the plan still contained and which were fixed in the
design. M1 was found by the message model. Cases B1 to B4 were found in the
design after the RTL freeze, B1 by the bench and B4 by the mutant check. Cases
A1 to A6 come from a review of the plan's area changes after the freeze (two
key copies, staging depth, opening time in ticks, VL bits 9:0 in the key),
which again worked from the requirements and the changed plan alone. Case
E1 was found in release 1.0 after hand-off and is fixed by the ECO of release
1.1. Cases P1 to P8 come from a review of the power plan of release 1.2
(specification, Power), which worked from the requirements and the changed
plan alone, before the RTL was changed, and P9 was found in release 1.2's
RTL by the lockstep check against release 1.1. Cases F1 to F3 were found
in the review of release 1.2 after its sign-off and are fixed by the ECO of
release 1.3. Cases G1 to G5 were found in release 1.3 at its ports and are
fixed in the RTL of release 1.4, which has a layout of its own. The lockstep
check that several rows name compares every output port with an earlier
release cycle by cycle; it ran on releases 1.2 and 1.3 and is not among the
own checks from release 1.4 on, whose register port and descriptor counts
take a cycle more by design. The
severity is one of blocks sign-off, breaks function, area risk, schedule
risk, power risk and test escape risk.

.. list-table::
   :header-rows: 1
   :widths: 5 31 11 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The cell estimate of 1.995 mm2 and the macros' 2.299 mm2 need a core
       of 6.93 mm2 at 62%. The first die, with its core 10 um inside, gave
       6.86 mm2, and a 5200 x 1300 um trial die came out 64.8% full.
     - blocks sign-off
     - Die of 5290 x 1322 um with the core 5 um inside (6.927 mm2), and a
       budget for the placed standard cells. Utilization is measured on the
       placed, scan-inserted design before the clock tree. A miss at the
       ``RM_CONTEXTS`` nearest 105,000 cells is listed, and the outline
       stays under 7 mm2.
     - cell count and placed area of the first synthesis and placement,
       utilization in the floorplan check in CI
   * - R2
     - A register write in slot cycle 1 or 2 to the entry of the frame in
       flight was undone by the write-back of that frame in cycle 3, after
       ``reg_ack`` had risen. The planned bypass between consecutive frames
       could not fire, since the write-back is in the RAM before the next
       read.
     - breaks function
     - Bypass removed. A write in cycle 1 is merged into the captured
       context and ordered before the frame, and a write in cycle 2 replaces
       its half in the write-back and is ordered after it. The port table
       serves one access at a time, so a register write there is ordered
       wholly before or after a publish.
     - slot pipeline model, bench run "registers" (writes to a link-context
       and a port-table entry at each cycle offset of a frame of that
       entry)
   * - R3
     - A host read of a sampling port during an overwrite of that port
       overtook the queued writes and returned a header and words of two
       messages. A stall on ``rd_rsp_tready`` widened the window without
       limit. A queuing port could publish its tail before the last word of
       the message was written.
     - breaks function
     - Several slots for each sampling port. The entry switches only after
       the last word and the header word are written, and a read holds its
       slot from its table access to its last word. A queuing tail is
       published after the last word. The slot count is settled by S1.
     - bench run "ports" (reads in each phase of an overwrite with
       ``tready`` stalls, a queuing read racing an append)
   * - R4
     - An FCS rewind moved the Gray-coded write pointer of the frame FIFO by
       a whole frame (116 to 100 changes two bits), and the core could read
       past written data. A reset of one domain alone made the synchronized
       pointer of the other side jump. Stale frames were then read again, or
       734 words that did not exist were counted.
     - breaks function
     - The write pointer of the frame FIFO stays on ``net_clk``. Only the
       write pointer of the descriptor FIFO crosses to the core, one step
       per frame, and the read pointer of the frame FIFO crosses back, one
       step per word. A reset of either domain empties both sides, and
       ``tready`` stays low until both are out of reset.
     - bench runs "errors" (FCS errors between good frames), "reset_net",
       "reset_core" and "reset_min"
   * - R5
     - ``scan_out`` is driven by a functional flop and ``scan_in`` reaches
       scan-flop data pins, so with delays only in ``shift`` both are
       unconstrained in ``func`` and the constraint checks fail there.
     - blocks sign-off
     - Scan ports carry input and output delays on the clock of their
       chain in both modes.
     - early sign-off run, constraint checks clean in both modes
   * - R6
     - The core port of each frame FIFO reads 4 bytes per cycle of the whole
       frame, headers included. The buffered payload alone can therefore not
       reach 8 bytes per cycle (7.80 at 1514-byte frames, see the
       Specification, section Receive rate).
     - schedule risk
     - The 8 bytes per cycle are the receive rate, one word from each FIFO
       in each core cycle with no idle cycle between frames, measured at
       the receive ports once both FIFOs push back. The specification gives
       the payload share.
     - bench run "workload", figure ``rx_bytes_per_cycle`` of at least 7.9
   * - R7
     - The link-context table was indexed by VL bits 9:0 alone, so VL
       ``0x0064`` and ``0x0464`` shared an entry. One of them was dropped, or
       the two overwrote the state of the other.
     - breaks function
     - Receive VLs must differ in their low 10 bits. The entry holds VL bits
       15:10 as a tag, and a frame that misses the tag or finds the entry
       disabled is dropped and counted in ``vl_miss``.
     - bench run "errors" (a frame on a VL that aliases a configured
       one is dropped and counted, the configured VL is unaffected)
   * - R8
     - 96 contexts of about 100 flops each with a 64-bit compare need about
       0.72 mm2, more than the band between the fragment banks holds at 62%,
       so the key broadcast and the fragment write would run outside it.
     - area risk
     - The contexts take the band from x = 1585 to about 3600 um. The key
       broadcast and the fragment write data each get a register stage.
     - placement picture and placed worst paths of the key broadcast and
       fragment write, run record "Trial placement"
   * - R9
     - With the 0.30 ns setup of the scan flop and the worst clock to output of
       7.58 ns, an SRAM read keeps 0.40 ns, not 0.63. The macros' input hold
       of up to 1.0 ns at slow and 0.36 ns at fast needs delay at about 1,300
       pins.
     - schedule risk
     - Budgets corrected. Capture registers stand at the macro pins, and
       hold delay cells are budgeted next to the macros.
     - routed timing of every SRAM read and input path at every corner,
       sign-off ``slack`` of run G
   * - S1
     - With two sampling slots, the table names slot 0 with message M0, and
       a slow read latches slot 0 and stalls on ``tready``. M1 is written
       into slot 1 and published. M2 then goes into the slot that the table
       does not name, which is slot 0 under the read, and the reply mixes M0
       and M2.
     - breaks function
     - Three slots. A message is not written into the slot that a read
       holds, and none is started for a port whose read has not yet named
       its slot.
     - bench run "ports" (three-message race with ``tready`` stalls)
   * - S2
     - A frame longer than the frame FIFO cannot be committed. The FIFO
       stays full and ``tready`` low, and the network is blocked until
       reset.
     - breaks function
     - A frame over 1514 bytes is dropped. Its write is rewound and the rest
       of it is taken and discarded through ``tlast``.
     - bench run "errors"
   * - S3
     - A reset of one domain alone cut a frame while the other side carried
       on. After a network reset the core side published the cut message,
       and after a core reset the network side stored the rest of the frame
       as a new one.
     - breaks function
     - After a network reset the message is ended on the payload stream
       with an abort and discarded. The network side keeps an in-frame flag
       that a core reset does not clear, and discards the rest of the frame
       through ``tlast``.
     - bench runs "reset_net" (a network reset while the core reads a
       frame) and "reset_core" (a core reset in the middle of a received
       frame)
   * - S4
     - A link-context entry had no room for a full arrival time. Once the
       16-bit time had wrapped, an entry accepted one wrap earlier looked recent,
       and a new frame of that VL was dropped as a twin.
     - breaks function
     - The tag holds only VL bits 15:10, which leaves room for a 16-bit
       ``t_acc``. A background sweep in slots without a frame clears
       ``acc_valid`` of every expired entry well before the time wraps.
     - bench run "timewrap" (a sender restart with number 0 one and two
       wraps later), and "errors" for the sweep
   * - M1
     - Found by the message model. With a frame numbered 0 always ahead,
       network B delivers 0 and 1, then network A's late copies of 0 and 1
       arrive within skew-max. The late 0 is accepted as a sender reset and
       the late 1 is then ahead of it, so both messages are delivered twice.
     - breaks function
     - A frame numbered 0 is never ahead. It is accepted only when no
       accepted number is held or skew-max has expired, which a sender
       restart always satisfies.
     - message model with ``ZERO_FIRST`` off; bench run "errors", phase
       "late reset copy"
   * - B1
     - Found by the bench. The host holds ``reg_req`` high after
       ``reg_ack`` while a core reset ends. The core took the request
       again and served the acknowledged write a second time, and where the
       host lowered ``reg_req`` and presented the next access in the same
       cycles, the core performed that access without a request.
     - breaks function
     - The host side shows the core a request level that falls when the
       access is acknowledged, so a request held across a core reset is
       not seen again.
     - bench run "held_request" (the reset release swept over one host
       period); it failed on the earlier design in every step. Release
       1.1's bench runs these steps at the start of run "reset_core", since
       sign-off takes at most 12 runs and run "ageout" took the place
   * - B2
     - The counters' clock gates took ``scan_mode`` on their test enable,
       so in capture mode every counter counted on every clock and the
       enables of those gates could not be tested.
     - test escape risk
     - The counters' gates take ``scan_en``, as every other gate does.
     - bench run "reset_min", phase "capture mode"; sign-off equivalence
       with scan held off
   * - B3
     - The plan gates the clock of the port manager in its idle state. The
       RTL had no such gate, so the port manager's registers were clocked
       on every cycle.
     - power risk
     - Built after the RTL freeze. Three gates clock the port table's
       capture and decision registers and the two message banks' capture
       registers, each enabled in the cycle after a read of its macro, and
       the table's gate also in the data cycle of a lookup.
     - every bench run; sign-off ``equiv``, ``rtl`` and ``power``
   * - B4
     - Found by the mutant check. The bench compared most counters exactly
       only after even totals, where a counter that inverts a high bit on
       every increment reads right. Mutant 100 of the control draw survived
       that way on ``vl_miss``.
     - test escape risk
     - Every counter is read on purpose right after the events that leave
       it at a known odd total, and the read fails when the model's total
       there is not odd, so a change of traffic cannot lose the comparison.
       Each run checks that it made the reads planned for it, and that the
       plans of all runs name all 28 counters. ``decider_busy`` counts the
       cycles in which a slot holds a frame, so it is 4 times ``decided``
       outside a slot. It is read on chosen host edges around the slot of a
       lone frame until every value from 4d to 4d + 4 has been read, each
       within those bounds. With bit 31 inverted on every increment of any
       one of the 28 counters, the run planned for it fails at that read.
     - bench runs "errors" (17 counters, from phase "twin from the other
       network" to "late reset copy"), "fragments" (``context_full``,
       ``blocks_full``, ``fragment_too_long``, ``age_out``), "ports"
       (``port_miss``, ``port_busy``, ``message_too_long``,
       ``queue_overflow``, ``reassembled``), "reset_net" (``aborted``) and
       "registers" (phase "decider_busy across a slot"), with the failing
       line of each counter in the run record "Counters at odd totals"
   * - A1
     - Eleven staging words leave no slack. A front end's port-table lookup
       that waits one cycle behind a host read, a publish or a register
       access holds the second staging word one cycle longer, and the frame
       FIFO read then stalls for a cycle.
     - breaks function
     - No depth change. The interface now counts a lookup that waits at the
       port table as the port manager not keeping up, which may hold the
       read for a few cycles. The receive rate that the requirements set
       (7.9 bytes a cycle) is measured with host reads running.
     - bench run "workload", figure ``rx_bytes_per_cycle``
   * - A2
     - On the plan's own figures the changes reach about 62.2%, not 62%.
     - area risk
     - The placed figure of the changed design is measured rather than
       estimated: 1.979 mm2 of standard cells, 61.78% of the core.
     - ``make place``, ``make check-floorplan``; run record "Utilization at
       62%"
   * - A3
     - The contexts need more of the band than the plan gives them, so a
       key copy may stand over 1 mm of wire from its farthest context, and
       the plan gives that path no budget.
     - schedule risk
     - The path from a copy to the farthest context's hit register is
       budgeted at one cycle at the slow corner. It kept 3.46 ns of slack
       at placement.
     - placement of the structure attempt (run record "Utilization at
       62%"); sign-off ``slack`` of run G
   * - A4
     - With ``age_limit`` below 64 the sweep can free a context at the next
       tick boundary while its first fragment is still written, and the plan
       gave no outcome. The freed extent can be taken by a new datagram.
     - test escape risk
     - The interface states the outcome: the rest of the fragment is
       discarded, and none of it is written into the extent after a new
       datagram can take it.
     - bench run "review", phase "age-out while the opening fragment is
       written"
   * - A5
     - The stated window of 63 us either side of ``age_limit`` is wrong. The
       age-out comes between 62 us before and 64 us after it.
     - test escape risk
     - The window is corrected, and the exact tick rule stays the reference.
       Release 1.1 replaces the rule (case E1).
     - bench run "review", phases "age limit L, opened at phase P" for
       limits 0 to 65471 and phases 0 and 63
   * - A6
     - The alias rule for a rewritten tag left out a fragment accepted under
       the old tag that opens its datagram after the rewrite.
     - test escape risk
     - The interface rule covers that fragment too.
     - bench run "review", phase "tag rewritten while a fragment is
       decided"
   * - E1
     - Release 1.0 frees a context once ``(time_us[15:6] - opening tick) mod
       1024`` exceeds ``age_limit[15:6]``, which can come before
       ``age_limit`` has passed. At the reset value of 10000 us, a context
       opened at ``time_us = 64 k + 63`` is freed at ``64 (k + 157)``, 9985 us
       after it opened. With ``age_limit[5:0] = 63`` the shortfall is 63 us,
       and below 64 a context is freed at the next tick boundary. A datagram
       whose fragments all arrive within the limit can then be dropped and
       counted in ``age_out``.
     - breaks function
     - Release 1.1 frees a context only once ``64 d - 63`` reaches
       ``age_limit``, so never before the limit and at most 126 us plus one
       sweep pass after it. Limits of 65410 and more turn age-out off. The
       change is a functional ECO on release 1.0's routed layout.
     - bench run "ageout" of the patched bench, which fails on release 1.0's
       RTL, and the updated age phases of runs "fragments" and "review";
       release run of release 1.1
   * - P1
     - The plan named no gate enable for the age-out sweep's free, the
       too-long drop or the copy-out's release. A context that the sweep
       frees would keep its valid flag, its group's vacancy register and its
       extent, and after 128 stalled datagrams every new fragment would be
       refused. A hit register whose context is freed while the key copy is
       unchanged would stay set.
     - breaks function
     - Each group's gate also opens on a free candidate of the group (sweep
       read, too-long drop, finish or cancel), a superset of the free. The
       hit and vacancy registers load in the cycle after any context write
       or key load of their group, by a flag that comes out of reset set.
     - bench runs "fragments", "review" and "ageout" (age-out, extents
       exhausted, 128 open datagrams); ``make check-lockstep``
   * - P2
     - The plan claims that every register takes its release 1.1 value in
       every cycle, but the power workload exercises few load conditions (no
       fragments, no register access meeting a slot, no resets, no time
       wrap, no aborts), so a wrong enable would pass it.
     - test escape risk
     - Release 1.2's RTL runs beside release 1.1's in every bench run, and
       every output port is compared on every edge of its clock. The locked
       bench runs every directed case of release 1.1 on the new RTL, the
       synthesized and the routed netlist. A formal proof against release
       1.1's RTL was tried and did not settle (``make equiv-release``, a
       listed miss).
     - ``make check-lockstep`` and its failing case ``make test-lockstep``;
       every bench run in sign-off ``bench`` and ``gatesim``
   * - P3
     - The working copy of the extent size loads in every cycle in which no
       extent is in use, which is nearly every cycle of the workload, so it
       cannot be gated on its load condition, and a narrower enable would let
       the first allocation after a change use the old size.
     - breaks function
     - The working copy stays ungated.
     - bench run "fragments"; ``make check-lockstep``
   * - P4
     - The savings were overstated by about 2 mW. A staging flop takes 4.11
       uW, not the average 4.63, the host read keeps its reply register
       ungated, the clock tree leaves little to save once the gated rows have
       taken their leaf share, and no SRAM read was named for the 1.0 mW.
       Recomputed, the plan saves about 31 mW, for about 46 mW.
     - power risk
     - The plan's total is read as about 46 mW. The only message bank read
       that no transfer takes is the header read of an empty port (0.06
       mW), which stays (case P9).
     - sign-off ``power`` of the release run and its table by group and unit
       (run record "Release 1.2")
   * - P5
     - The duties did not match the stated rates. At the full rate of the
       stream the reader reads in every cycle, while the plan used 75%.
     - power risk
     - The duties are those of the whole run "workload" as the power check
       sees it (265 us with its set-up and idle phases): the frame FIFO is
       read in 75% of its cycles over the run.
     - sign-off ``power``; the activity of its run
   * - P6
     - A capture register at an SRAM's outputs that goes behind a gate no
       longer shares the macro's leaf, so on-chip variation on the split
       clock path eats into the 0.40 ns read margin.
     - blocks sign-off
     - The link-context capture register is gated only in the cycle after a
       read, and every macro clock still hangs on the free-running tree next
       to its capture registers. The read paths are timed by sign-off at the
       slow corner with its derates.
     - sign-off ``slack`` and ``clocks`` on the release layout; the SRAM
       read path report of the flow
   * - P7
     - The rule "the exact load condition or a superset" cannot gate
       registers that load in every cycle, yet the plan counted the key
       copies, the hit and vacancy registers and the time base copies.
     - power risk
     - Registers that follow a source that changes rarely load in the cycle
       after it changes, by a one-bit flag (hit and vacancy, the link-context
       capture, the head sum). The time base copies load when ``time_us``
       differs from them, and the key copies on a header request.
     - ``make check-lockstep``; bench runs "fragments" and "timewrap"
   * - P8
     - A leaf buffer of the smallest size driving 8 sinks can reach 125 to
       140 ps of slew at the slow corner, near the 150 ps limit.
     - blocks sign-off
     - Leaf buffers are sized by the tree builder from its list, and the
       release layout's clock slew is read at sign-off.
     - sign-off ``clocks`` (clock slew) and the own clock skew check
   * - P9
     - With the message bank left idle for the header read of a port that
       holds no message, the bank's output kept its last word. The host
       read's output register follows the bank between replies, so
       ``rd_rsp_tdata`` differed from release 1.1 while ``rd_rsp_tvalid``
       was low, in 9 of the 12 bench runs (first at 11857 ns in run
       ``workload``).
     - breaks function
     - The read stays, as in release 1.1, at a cost of about 0.06 mW on
       the workload.
     - ``make check-lockstep`` (every output port against release 1.1 on
       every edge of its clock, in all 12 bench runs)
   * - F1
     - The identification register (``0C42``) reads ``4D52_0001`` in
       releases 1.0, 1.1 and 1.2. Software that must know whether release
       1.0's early age-out applies (case E1) reads the same value on every
       release and cannot choose between ``age_limit = T + 63`` and
       ``age_limit = T``, and every later release would have the same
       problem.
     - breaks function
     - From release 1.3 on the register names the release: ``4D52`` in the
       high half, the major and minor release numbers a byte each in the
       low half, so release 1.3 reads ``4D52_0103`` and release 1.4
       ``4D52_0104``. The interface gives the value of every release and
       the rule for software.
     - the bench phase "identification names the release" of run
       ``registers``; at commit 14d3d66, ``make test-eco-bench`` (the phase
       fails on release 1.2's RTL) and ``make eco-equiv-release``
   * - F2
     - ``scan_en`` presents 0.34 pF at its pin in release 1.2's slow view
       (27 fF in release 1.1), because the repair after the clock tree put
       the first buffer of its net 1.1 mm from the pin. A chip that budgets
       its scan-enable driver from release 1.1's view drives twelve times
       the load that it planned, through a wire that the block owns.
     - blocks sign-off
     - The ECO puts a ``sg13g2_buf_8`` in the lowest free row above the pin,
       with its input over the pin, and a diode beside it; the buffer takes
       every load of the port's net. A first placement beside the pin ran
       the port's wire along the input wires of the pins next to it, and
       raised eight of them by up to 0.2 fF. From release 1.4 the flow's
       clock stage gives ``scan_en`` the same buffer, placed at its pin as
       every port buffer is.
     - ``make check-pin-caps`` (``scan_en`` at most 27 fF, and every other
       input within 3.88 fF of release 1.3's figure, at every corner of the
       hand-off Liberty), with its failing cases in ``make test-pin-caps``;
       at commit 14d3d66, ``make eco-check-pin-caps``
   * - F3
     - The proof of release 1.2's RTL against release 1.1's ends
       NOT-EQUIVALENT at ``reg_rdata`` in strict and reset modes, with no
       cause found, so the claim that the low-power revision changed no
       function rests on the traffic of 12 bench runs.
     - test escape risk
     - The reset-mode traces show two faults of the checker's model, not
       of the design: a clock edge that coincides with the end of a clear
       counts (``race: free``), and an SRAM box's output takes a new word in
       every frame, while release 1.2's gated capture of the link-context
       word, ``u_redundancy.ram_q``, loads only after a read. The job now
       holds races and passes each SRAM's word through a proof wrapper that
       holds it between reads, as the macro does. No difference is found
       then, but the proof ends without an answer, so it stays a listed
       miss (tools README, Equivalence). The ECO's own proof against
       release 1.2 settles.
     - ``make equiv-release`` (miss, outside CI); at commit 14d3d66, ``make
       eco-equiv-release`` (EQUIVALENT in replace and reset modes) with
       ``make test-eco-equiv-release``, and ``make check-lockstep`` against
       release 1.2 on the ECO, with only the identification read excepted
   * - G1
     - A port disabled and set up again while a message to it is being
       written shows words that no message wrote. The message's publish is
       a masked write of ``slot`` or ``tail``, computed from the entry read
       at its lookup, into whatever entry the index holds by then, and its
       remaining data words go on into the old region.
     - breaks function
     - Each message stream holds the index of the entry it looked up. A
       register write to that entry's configuration half sets a drop flag:
       the queued words are cancelled, no further word is written, the
       publish is masked and the message counts in ``port_miss``.
     - bench phases "port configured again under a message" from networks
       A and B and the reassembly stream, for a sampling port in run
       ``ports`` and for a queue moved or emptied in place in run
       ``review``, and "queuing port's old region given to another port
       under a message"
   * - G2
     - A queuing read that ends after its port was disabled and set up
       again moves the new queue's ``head`` by the old message's length.
     - breaks function
     - The port manager keeps a flag for the host read, set by a write to
       the configuration half of the entry that the read holds; the
       ``head`` write that ends the read is cancelled while it is set.
     - bench phase "queuing read across a rewrite of its port" of run
       ``ports``
   * - G3
     - A register read met by a core reset is acknowledged with 0, because
       the core reset clears the read data while the done level that was
       set with it is already in the host's synchronizer.
     - breaks function
     - No reset clears the read data, and the done level rises a core cycle
       after the data is stored, so that a done level cut short by a reset
       only ever acknowledges a finished read.
     - bench phase "core reset during a register read" of run
       ``reset_core``
   * - G4
     - A network reset clears the core side of a front end at any instant,
       while the staging, on the core reset alone, takes the reader's
       outputs, so a count or a slot pointer of the staging can store a mix
       of old and new values.
     - breaks function
     - The core side of each front end takes ``net_rst_n`` through two
       ``core_clk`` stages, and the descriptor counts cross in three, so
       that the reset reaches the reader before a cleared count does.
     - ``make check-reset-edge`` (the reader's outputs into the staging
       change only at a rising ``core_clk`` edge or a fall of
       ``core_rst_n``), with its failing case
   * - G5
     - A core reset clears ``rx*_tready`` at an instant unrelated to
       ``net_clk``, so the MAC and the block can disagree on whether the
       last beat was taken.
     - breaks function
     - The network side of each front end takes ``core_rst_n`` through two
       ``net_clk`` stages.
     - the bench's check in every run that ``rx*_tready`` changes only at a
       rising ``net_clk`` edge or a fall of ``net_rst_n``, with each reset
       asserted at a random time within the clock period
