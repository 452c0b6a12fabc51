Protocol models
===============

The redundancy protocol and the redundancy manager's slot pipeline are
checked with two Murphi models in ``model/``. ``make model`` compiles them
with Rumur, runs each verifier on two threads and fails on any error or on a
run longer than five minutes. It is not part of CI.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - ``messages.m``
     - 6,379,388
     - 66 s
     - no error, liveness proved
   * - ``slot_pipeline.m``
     - 9,578,556
     - 37 s
     - no error

The results come from ``make model`` on commit c08f72a. Neither model nor
``rm_redundancy`` has changed since, and the models were not run again on
the released design.

Message model
-------------

``messages.m`` follows one virtual link. The sender sends each message on
networks A and B with the next sequence number, and either copy can be lost.
Each network delivers in order, and the two networks interleave freely. The
receiver applies the integrity and acceptance rules of the Interface,
section Integrity and redundancy, to one link-context entry, and the sweep is
a rule that clears an expired entry.

Time advances in ticks of one bandwidth allocation gap. The sender sends at
most one message per tick, skew-max is 2 ticks, and every copy arrives or is
lost within 2 ticks of its sending, so the two copies of a message are never
further apart than skew-max. The sequence ring is scaled from 1 to 255 down to
1 to 9, with a window of 4 in place of 127. At most three messages are in
flight.

The model checks these properties:

* no message is accepted twice within skew-max,
* no message is accepted after a newer one,
* a copy that passes the integrity check and is newer than every accepted
  message is accepted, so a copy lost on one network never loses the message
  when the other copy arrives,
* an integrity error follows only two lost frames on that network, or a lost
  frame with number 0,
* from every state an acceptance can still be reached (Rumur liveness).

It leaves out the tag and enable check, the register port, the 16-bit wrap of
``t_acc`` and frames of other virtual links.

One assumption keeps the protocol correct. It is a switch at the top of the
model, and turning it off gives the counterexample below.

``RESTART_GUARD``
   A sender restart takes longer than the network latency plus skew-max.

A second switch, ``ZERO_FIRST``, assumes that no frame overtakes a frame with
number 0 still in flight on the other network. It was needed by the first
acceptance rule, under which 0 was always ahead, and is off in the model as
it stands.

Slot pipeline model
-------------------

``slot_pipeline.m`` follows ``rm_redundancy`` cycle by cycle. It holds a
link-context table of two entries that behaves as the single-port RAM, both
front ends offering records, the free-running 4-cycle slot, the round robin,
the sweep, and register-port reads and writes of either half that meet a
frame or a sweep on one entry. The RAM's read data is usable only in the
cycle after the read, so any use of stale pins is an error.

The model checks these properties:

* the RAM has one user per cycle,
* the entry and the decision after each slot equal the frame (or sweep)
  followed by the register write, or the write followed by the frame,
* a write to the other entry is kept,
* a register read returns the half as it was before or after the slot's
  frame,
* every record taken is decided once, in its own slot, and no record is
  passed over twice,
* a register request is served in the slot in which it is seen, and its
  done pulse comes while the request is still high.

The entry is reduced to an enable bit and the last number seen on network A
in the upper half, and the last accepted number with its time in the lower
half. Network B keeps no state, so its frames change only the lower half.
Sequence numbers take one value, time is one bit that can change in any
cycle, the integrity check rejects a repeat of the last number, and the host
writes one of two values to each half. With two sequence values and every
host value the model did not finish in five minutes.

Decisions
---------

These choices were made while writing the models and the RTL.

* The acceptance window must cover every frame that a virtual link can send
  within its latency plus skew-max, since a frame more than 127 numbers
  ahead is taken for a twin. At a 1 ms gap and 8.16 ms skew-max this holds
  with a wide margin. The first version of the message model, with a ring of
  1 to 7, broke this rule and showed the failure.
* Under the first acceptance rule a frame with number 0 was always ahead, so
  a late copy of a 0 was accepted after the next frame had been accepted
  from the other network, and that next frame was then accepted a second
  time. The rule was changed: a 0 is never ahead, and is accepted only when
  ``acc_valid`` is clear or skew-max has expired. A sender restart, which
  takes longer than skew-max, is still accepted.
* The slot runs continuously from reset, and the phase resets to cycle 3 so
  that no record is taken while the unit is in reset.
* The RAM read data is registered at the macro's pins in every cycle. The
  frame's entry is therefore valid only in cycle 2, and the updated entry is
  built in cycle 2 and held in a 64-bit register for the write-back.
* A cycle 1 register write to the entry in flight is merged into the entry
  before the decision. A cycle 2 write keeps its half because the
  write-back's bit mask leaves that half out.
* A register write is done in the cycle after its RAM cycle and a read two
  cycles after, when its data is in the pin register. The merge reads
  ``context_write_data`` in the done cycle, which the requester holds
  stable until then.
* The request is still high in its done cycle, so a second access is held
  off until the request has fallen.

Counterexamples and testbench cases
-----------------------------------

Sequence numbers below are those of the full ring. Each case runs on one
enabled virtual link, with every frame inside skew-max unless stated.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Counterexample
     - Testbench case
     - Expected outcome
   * - Window of 3 in a ring of 7: a new frame more than the window ahead is
       dropped before skew-max expires.
     - A: 10; B: 138; after skew-max, B: 139.
     - Accepted, twin, accepted.
   * - Lost reset frame: the frame after a lost 0 fails the integrity check
       on that network.
     - A and B: 4; after skew-max, B: 0; A: 1; B: 1 (A's 0 lost).
     - Accepted, twin, accepted, integrity error A, accepted.
   * - ``RESTART_GUARD`` off: a sender restarts within skew-max of an
       accepted 0, and its new 0 is dropped as a twin.
     - A: 0; A: 0; A: 1.
     - Accepted, twin, accepted.
   * - First acceptance rule with ``ZERO_FIRST`` off: B's 0 and 1 are
       accepted, then A's late 0 and 1 are accepted again.
     - After skew-max, B: 0; B: 1; A: 0; A: 1.
     - Accepted, accepted, twin, twin.
   * - Slot pipeline without the cycle 2 mask: the write-back undoes an
       acknowledged register write.
     - A register write of each half of an entry, started at every cycle
       offset across a frame of that entry, then a read of both halves.
     - The entry equals the frame then the write, or the write then the
       frame.
   * - Slot pipeline without the cycle 1 merge: the decision misses the
       write, and the write-back mixes both.
     - As above.
     - As above.
   * - Register access in cycle 3: a read returns the entry of neither
       order.
     - A register read of each half at every cycle offset across a frame
       of that entry.
     - The value before or after the frame.
