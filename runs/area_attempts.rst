Utilization at 62%
==================

The specification's utilization target is 62% of the 6,925,565 um2 core on the placed,
scan-inserted design before the clock tree, with ``RM_CONTEXTS`` at 128 and the outline fixed at
5290 x 1322 um. With the ten macros at 2,299,026 um2, the placed standard cells may take at most
1,994,824 um2. Run E's placement (commit 19a3b67) held 2,222,070 um2, 65.28%.

Every figure below is the placed area of ``build/place/5_detail.odb``, counted cell by cell from
the database, with setup timed at the slow corner on placement parasitics. The trial runs used
4 layout threads; the flow's own runs use 8.

Where the area is
-----------------

.. list-table:: Run E placement by class
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share
   * - scan flops (``sg13g2_sdfrbpq_1``, 63.5 um2)
     - 24,339
     - 1,545,635
     - 69.6%
   * - logic from synthesis
     - 48,703
     - 491,632
     - 22.1%
   * - buffers and inverters of the timed placement repairs
     - 15,051
     - 101,365
     - 4.6%
   * - ``scan_en`` tree (``sg13g2_buf_4``)
     - 3,517
     - 51,050
     - 2.3%
   * - tie cells
     - 2,049
     - 14,871
     - 0.7%
   * - clock gates
     - 295
     - 9,099
     - 0.4%
   * - fan-out, slew and load repair of ``repair_design``
     - 1,005
     - 8,310
     - 0.4%
   * - synthesis buffers
     - 15
     - 109
     -

Flops dominate. Each stored bit also brings its share of the ``scan_en`` tree, of the ties on
the reset pins of registers without a reset (22,143 of them hang on one tie net before
placement) and of the read multiplexers, about 74 um2 a flop in all, so a bit held in each of the
128 contexts costs about 9,500 um2.

.. list-table:: Run E flops by field
   :header-rows: 1

   * - Field
     - Flops
   * - context key (``stored_key``, 64 x 128)
     - 8,192
   * - context opening time (16 x 128)
     - 2,048
   * - context bytes received and total (2 x 14 x 128)
     - 3,584
   * - context extent and valid (10 x 128)
     - 1,280
   * - front-end staging words (2 x 16 x 64)
     - 2,048
   * - front-end staging records and sequence numbers
     - 816
   * - counters (28 x 32)
     - 896
   * - group copies of the key (8 x 64)
     - 512
   * - extent bitmap
     - 512
   * - the rest (copy-out, host read, port manager, streams, register port)
     - 4,451

The units below were synthesized one at a time for area, without scan, so their logic is an
estimate. Their flops are counted as scan flops.

.. list-table:: Run E by unit (separate synthesis, estimate)
   :header-rows: 1

   * - Unit
     - Flops
     - Scan flops (um2)
     - Logic (um2)
   * - reassembly contexts and group key copies (8 groups)
     - 15,768
     - 1,001,328
     - 257,976
   * - reassembly match
     - 183
     - 11,621
     - 12,975
   * - extents
     - 618
     - 39,245
     - 26,978
   * - copy-out
     - 685
     - 43,500
     - 14,581
   * - fragment streams (2)
     - 406
     - 25,782
     - 11,314
   * - each front end
     - 2,002
     - 127,135
     - 63,938
   * - redundancy manager
     - 187
     - 11,875
     - 8,007
   * - port manager
     - 969
     - 61,535
     - 34,708
   * - host read
     - 424
     - 26,926
     - 15,475
   * - register port and counters
     - 1,043
     - 66,235
     - 32,848

A context costs about 123 flops and 2,000 um2 of logic, most of it the 64-bit comparator (about
1,200 um2 with its reduction tree) and the indexed read of its fields.

Attempt 1: implementation
-------------------------

Cause: the buffers of placement and the ``scan_en`` tree take 7% of the area, and synthesis ran
at its default effort.

- The ``scan_en`` tree's 3,076 leaf buffers drive eight flops each within a few microns, and now
  take ``sg13g2_buf_1`` (7.3 um2) in place of ``sg13g2_buf_4`` (14.5 um2). A leaf that drives a
  clock gate keeps ``buf_4``, because the clock tree builder moves gates towards their registers,
  and a small leaf there left 5.8 ns of slew at sign-off.
- Tie nets are kept out of the timed repairs of global placement, which had built inverter trees
  behind the 22,143 reset pins tied high, and are split by place into ties of eight loads in the
  stitch stage. The SRAM test inputs are spread along the macro edges, so the repair still gives
  most of them a tie of their own.
- Synthesis at high effort: 1,733,504 um2 against 1,742,130 for the same clock.
- Tried and dropped: placement with its timed repairs undone (``-keep_resize_below_overflow 0``).
  ``repair_design`` then put back the same area (2,215,103 um2) and setup fell to -0.830 ns, so
  the buffering follows from the fan-out limit of 8 and the 2 mm broadcasts, not from timing.

Attempt 2: structure
--------------------

Cause: each of the eight context groups had its own copy of the 64-bit key register, 512 flops,
although the copy only has to stand within a compare cycle of its contexts. Two copies, each
serving the four groups of one half of the context band, keep the register stage and hold 128
flops. The compare path from a copy to the far end of its half kept 3.46 ns of slack at
placement. Behaviour at the ports is unchanged.

Attempt 3: stored state
-----------------------

Each field was held against what the specification needs:

- Front-end staging: sixteen 64-bit words had been budgeted. The derivation from the decision
  and lookup latency in the specification (Front end) needs eleven, which saves 654 flops.
- Context opening time: the requirements ask only that stalled datagrams age out. The stamp is
  kept in 64 us ticks (``time_us[15:6]``, 10 bits) and compared against ``age_limit[15:6]``, which
  ages a datagram out between 62 us before and 64 us after its limit and saves 780 flops. The interface states the
  rule.
- Context key: every frame that reaches the reassembly engine has passed the link-context tag
  check on VL bits 15:10, and receive VLs differ in their low 10 bits (review case R7). The
  contexts and their two key copies keep VL bits 9:0 only, 58 bits, which saves 792 flops and
  their comparators. The interface states the one outcome that changes, for a tag rewritten while
  a datagram of the old VL is open.

Results
-------

.. list-table:: Placed standard cells (um2) by class
   :header-rows: 1

   * - Class
     - Run E
     - Attempt 1
     - Attempts 1 and 2
     - Attempts 1 to 3
   * - scan flops
     - 1,545,635
     - 1,545,626
     - 1,521,249
     - 1,379,878
   * - logic from synthesis
     - 491,632
     - 485,938
     - 481,926
     - 444,261
   * - timed placement repairs
     - 101,365
     - 84,631
     - 87,666
     - 79,988
   * - ``scan_en`` tree
     - 51,050
     - 28,726
     - 28,261
     - 25,663
   * - ties
     - 14,871
     - 34,655
     - 34,321
     - 32,325
   * - clock gates
     - 9,099
     - 9,099
     - 9,099
     - 9,099
   * - ``repair_design`` and synthesis buffers
     - 8,419
     - 9,177
     - 8,288
     - 8,045
   * - total
     - 2,222,070
     - 2,197,852
     - 2,170,812
     - 1,979,260
   * - utilization
     - 65.28%
     - 64.93%
     - 64.54%
     - 61.78%
   * - setup WNS at placement, slow corner
     - +0.415 ns
     - +0.518 ns
     - +0.415 ns
     - +0.096 ns

The implementation and structure attempts took 0.6 points each. The stored state took 2.8 and
met the target. What limits the area now is the flops: 21,729 of them take 70% of the placed
cells, and the fan-out limit of 8 adds a buffer or a tie for every seven loads.

Not run here: the trials stop at placement. The flow and sign-off of the design with all three
attempts are recorded with the sign-off run.
