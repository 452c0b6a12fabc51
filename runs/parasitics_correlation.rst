Parasitics correlation with sign-off
====================================

The flow's ECO and final stages extracted the routed layout with the
platform's rules file and timed the slow and fast corners on that one
nominal SPEF. Sign-off extracts once with the kit's nominal rules
(``IHP_rcx_patterns.rules``), after setting the cut layers to the kit's
resistances, and scales only the capacitance, by 1.12 at the slow corner,
1.0 at typical and 0.88 at the fast corner. On run E the flow read setup
+0.430 ns where sign-off read +0.307 ns, and the ECO repaired setup with a
0.5 ns margin to cover the gap.

Everything below was run on the routed layout of run E
(``build/final/9_final.odb``, commit 19a3b67) and compared with the timing
reports of sign-off run E. Nothing in the layout was rebuilt.

Method
------

The two rules files were compared first and are the same file byte for
byte, so the flow now names the kit's. The cut resistances were the larger
fault. The platform's RC settings write the via resistance into the
database a tenth of the kit's (2 ohm for Via1 to Via4, 0.4 and 0.22 ohm for
the TopVias), and the stored database still held those values, so the old
SPEF had almost no via resistance.

The new procedure sets the kit's cut resistances (Cont 22, Via1 to Via4
20, TopVia1 4, TopVia2 2.2 ohm), extracts once, writes the nominal SPEF and
a copy for each corner with its ``*C_UNIT`` line scaled, and reads each
timing corner's own file. The final stage on run E's ECO database gave the
same DEF as run E and the same slow SPEF as a direct extraction of
``9_final.odb``, and its two-corner reports gave the same worst slacks as
the single-corner sessions below.

The comparison (``scripts/corner_timing.tcl``) times one mode and one
corner a session, as sign-off does. It reads the SPEF before the
constraints and again after them. The port budgets take the register
nearest the mean clock arrival as their reference, so they need the routed
clock delays when the constraints are read. Every endpoint's worst slack
was held against sign-off's ``sta.tsv`` with ``scripts/compare_timing.py``.

Worst slack
-----------

Setup is read at the slow corner and hold at the fast corner, in ns. The
typical corner is shown for both. Sign-off's figures come from
``timing/MODE/CORNER/sta.tsv`` of run E. "Before" is the old extraction
(``build/final/modena_rm.spef``) and "after" is the new one, each with the
flow's own Liberty files.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Before
     - After
     - Sign-off run E
   * - func
     - slow
     - setup
     - +0.430
     - +0.088
     - +0.307
   * - func
     - typ
     - setup
     - +2.813
     - +2.806
     - +2.899
   * - func
     - typ
     - hold
     - +0.143
     - +0.090
     - +0.130
   * - func
     - fast
     - hold
     - +0.085
     - −0.005
     - +0.028
   * - shift
     - slow
     - setup
     - +25.789
     - +25.485
     - +25.497
   * - shift
     - typ
     - hold
     - +0.143
     - +0.090
     - +0.130
   * - shift
     - fast
     - hold
     - +0.085
     - −0.005
     - +0.028

The old extraction was optimistic. Of the 456 setup endpoints within
0.5 ns of sign-off's worst (func, slow), the flow read one clock-gate enable
0.504 ns better than sign-off, and one fast-corner hold endpoint read
0.111 ns better.

The new extraction reads the routed layout more pessimistically than
sign-off everywhere that matters. On the same 456 setup endpoints the flow
reads between 0.002 and 0.240 ns worse. On the 42,576 register hold
endpoints within 0.5 ns of the worst (func, fast) it reads at most
0.012 ns better and at most 0.088 ns worse.

Cause of the remaining difference
---------------------------------

The new extraction does not reach the 20 ps target at the worst setup
path. Three causes were separated by giving the layout tool sign-off's own
inputs. The worst path runs from ``u_redundancy.op_write`` to
``u_reg_port.read_data[14]``.

.. list-table::
   :header-rows: 1

   * - Session
     - func slow setup
     - func fast hold
   * - sign-off's SPEF and sign-off's Liberty files
     - +0.307
     - +0.028
   * - the flow's SPEF and sign-off's Liberty files
     - +0.242
     - +0.026
   * - sign-off's SPEF and the flow's Liberty files
     - +0.153
     - −0.004
   * - the flow's SPEF and the flow's Liberty files
     - +0.088
     - −0.005
   * - sign-off run E
     - +0.307
     - +0.028

The timer agrees with sign-off. With sign-off's SPEF and Liberty files, the
worst slacks match to 1 ps and the 456 near-critical setup endpoints to
5 ps.

The standard-cell Liberty files account for most of the gap. Sign-off reads
the flow platform's copies (revision 0.1.3), and the flow reads the kit's
(revision 0.1.4), whose logic cells are 5 to 7% slower on this path
(``sg13g2_a21oi_1`` 0.220 against 0.209 ns, for example). That costs
0.154 ns of setup at slow and 0.032 ns of hold at fast. The SRAM views are
the kit's in both. This difference was left in place, because the choice
of library revision is a project decision and not one of parasitics.

The layout tool's extractor accounts for the remainder. It reads the same
rules file and, with the cut resistances restored, the total resistance is
within 0.4% of sign-off's. The capacitance is 3.7% higher in total and 6%
higher for the median net. The other engine that the tool offers
(``set_extraction_version``) came to 2.7% on the median net but, with
sign-off's Liberty files, read the worst path worse, at +0.206 ns, so the
default was kept. On sign-off's
Liberty files this costs 0.065 ns at the worst setup endpoint (0.094 ns at
most on any near-critical endpoint) and reads at most 0.011 ns better.

Output ports keep one more difference that belongs to the timer. For an
output delay with a reference pin, the layout tool takes the capture-side
clock arrival at the reference register, while sign-off takes the other
side. At the fast corner the flow therefore reads the register-port and
host-read outputs about 0.10 ns worse than sign-off, in setup and in hold.
Register endpoints are not affected.

Sign-off on the kit's library
-----------------------------

The library difference was then settled the other way round: sign-off's
corners now read the kit's own cell library (revision 0.1.4), the release
that synthesis and layout read, through ``[[corner]]`` entries in the
project's sign-off configuration. The older copy of the layout platform is
5 to 7% faster on logic cells and would sign off a margin that the kit does
not give. ``signoff run --only slack`` on run E's layout with the kit's
library read setup +0.153 ns (func, slow) and hold −0.004 ns (func and
shift, fast, one endpoint between two context key registers), against
+0.307 and +0.028 ns with the platform's copy. Run E's layout would
therefore have failed hold by 4 ps on the kit's library. The flow now
closes against the same library as sign-off, and what is left between the
two is the extractor.

Agreement on the run F layout
-----------------------------

The run F layout (commit 4614d20) was built with the per-corner parasitics
and the 0.05 ns ECO margin, and signed off on the kit's library. ``make
corner-timing`` on that layout, compared endpoint by endpoint with sign-off
run F's ``sta.tsv`` by ``scripts/compare_timing.py``, gives the worst slacks
below, in ns. The difference is the flow's minus sign-off's, so a negative
one is the flow reading worse.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow
     - Setup, sign-off
     - Difference
     - Hold, flow
     - Hold, sign-off
     - Difference
   * - func
     - slow
     - +0.131
     - +0.236
     - −0.106
     - +0.243
     - +0.231
     - +0.013
   * - func
     - typ
     - +2.795
     - +2.814
     - −0.019
     - +0.147
     - +0.139
     - +0.007
   * - func
     - fast
     - +3.275
     - +3.286
     - −0.010
     - +0.084
     - +0.082
     - +0.002
   * - shift
     - slow
     - +24.925
     - +24.898
     - +0.027
     - +0.243
     - +0.231
     - +0.013
   * - shift
     - typ
     - +27.035
     - +27.019
     - +0.016
     - +0.147
     - +0.139
     - +0.007
   * - shift
     - fast
     - +27.803
     - +27.810
     - −0.007
     - +0.084
     - +0.082
     - +0.002

Hold agrees within 13 ps at every corner and within 2 ps at the fast
corner, where it binds. Setup agrees within 20 ps except at the slow
corner in ``func``, where the flow reads 0.106 ns worse on its worst path,
from the match stage to the indexed read of the contexts
(``u_reassembly.u_match.read_extent[2]``). That path crosses the context
band on long wires, where the layout tool's extractor reads more
capacitance than sign-off's and the slow corner scales it by 1.12. The
slow-corner setup target of about 20 ps is therefore missed by the
extractor, on the safe side.

Endpoint by endpoint (``--optimistic``, every endpoint within 0.5 ns of
the worst), the flow reads setup at most 0.013 ns better than sign-off at
the slow corner (``u_reassembly.u_copy.capture[63]``, +0.607 ns at
sign-off), below the ECO's 0.05 ns margin, and at most 0.151 ns worse.
Hold at the fast corner reads at most 0.021 ns better, on an SRAM address
pin with 0.436 ns of slack, and no register's hold reads better by more
than the ECO's 0.02 ns hold margin.

Margins
-------

The ECO's setup margin is now 0.05 ns, down from 0.5 ns. With the new
extraction no near-critical setup endpoint reads better in the flow than at
sign-off. With sign-off's Liberty files the extraction alone reads at most
0.011 ns better, so 0.05 ns still holds if the flow moves to the platform's
Liberty revision. The hold margin stays at 0.02 ns, above the 0.012 ns by
which the flow reads register hold better at the fast corner (0.018 ns with
sign-off's Liberty files).

On run E's layout the flow now reads a 5 ps hold miss at the fast corner
that sign-off passes with +0.028 ns. A layout rebuilt through the ECO
repairs it, but ``make check-route`` on run E's own final database, with
the new per-corner SPEF files, was not run.

Hand-off views
--------------

The views described here are those of run F, before they took the
derates on their clock-to-output arcs. The run record of the hand-off views
traces the short clock to output below to the timing model and gives the
views' agreement with the block after the fix.

The hand-off Liberty views of the run F layout (commit 4614d20) were
written from its final database, one corner a session, each with its own
corner's SPEF and with constraints that leave out the input driver. Each
log carries a single warning, that path exceptions with ``-through`` or
``-to`` are left out of the model. Every port below has arcs to its own
clock only, so the clock-crossing bounds that are left out do not reach
these figures.

The figures were read with ``scripts/liberty_ports.py``, which takes a
view and a list of ports, reads each port's setup and clock-to-output
tables at a clock and input transition of 0.1 ns and a load of 20 fF by
linear interpolation, and keeps the larger of rise and fall. Clock to
output is read from the late groups, because the groups with an
``sdf_cond`` hold the early times. With ``--signoff`` and sign-off's
``timing/func/CORNER/sta.tsv`` of the same corner, the script also derives
sign-off's figure from the port's worst listed slack, taking the mean
register clock arrival in that table as the reference of the port budget
and removing the setup uncertainty, which the views leave out. The slow
corner was read with::

    python3 scripts/liberty_ports.py build/handoff/modena_rm_slow.lib \
        rd_req_valid reg_req rxa_tvalid 'reg_rdata[0]' 'rd_rsp_tdata[0]' \
        --signoff build/signoff/modena_rm/timing/func/slow_1p08V_125C/sta.tsv

Sign-off's figures are estimates. The reference register is reached late,
not at the mean arrival, and sign-off lists only each endpoint's worst
path, so an input is counted only at the endpoints where it is the worst
start. The table gives the figures in ns, against sign-off run F at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Figure
     - Slow, Liberty
     - Slow, sign-off
     - Typ, Liberty
     - Typ, sign-off
     - Fast, Liberty
     - Fast, sign-off
   * - ``rd_req_valid``
     - ``core_clk``
     - setup
     - +0.810
     - +0.794
     - +0.374
     - +0.389
     - +0.132
     - +0.164
   * - ``reg_req``
     - ``host_clk``
     - setup
     - +0.840
     - +1.060
     - +0.458
     - +0.589
     - +0.256
     - +0.334
   * - ``rxa_tvalid``
     - ``net_clk``
     - setup
     - +1.247
     - +1.263
     - +0.754
     - +0.769
     - +0.458
     - +0.473
   * - ``reg_rdata[0]``
     - ``host_clk``
     - clock to output
     - 2.660
     - 2.766
     - 1.776
     - 1.829
     - 1.265
     - 1.294
   * - ``rd_rsp_tdata[0]``
     - ``core_clk``
     - clock to output
     - 3.502
     - 3.620
     - 2.209
     - 2.249
     - 1.477
     - 1.478

Setup agrees within 0.032 ns except on ``reg_req``. That port presents
61 fF (``capacitance`` 0.0613 pF in the views), and sign-off drives it
through its ``sg13g2_buf_2`` input driver, which the views leave to the
parent. From the kit's tables, and with no transition at its input, the driver adds 0.143, 0.092 and 0.059 ns
at the slow, typical and fast corners into that load, with a 0.21 ns edge
at the slow corner. The view read at that edge, with the driver's delay
added, gives +1.029, +0.561 and +0.310 ns, within 0.031 ns of sign-off.

The net_clk input is ``rxa_tvalid``. It is the worst start of 41
endpoints in every corner's ``sta.tsv``, and ``setup.rpt`` lists its worst
path in full. The same reports list ``reg_rdata[25]`` in full at every
corner and ``reg_rdata[0]`` at the fast corner, so the estimate and the
views can be checked against sign-off's own arrival times. The
view is read there at the transitions and load of sign-off's path.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Corner
     - Sign-off path
     - Estimate from slack
     - View
   * - ``rxa_tvalid``
     - setup
     - slow
     - +1.206
     - +1.263
     - +1.239
   * - ``rxa_tvalid``
     - setup
     - typ
     - +0.731
     - +0.769
     - +0.751
   * - ``rxa_tvalid``
     - setup
     - fast
     - +0.446
     - +0.473
     - +0.458
   * - ``reg_rdata[25]``
     - clock to output
     - slow
     - 3.420
     - 3.360
     - 3.219
   * - ``reg_rdata[25]``
     - clock to output
     - typ
     - 2.175
     - 2.134
     - 2.041
   * - ``reg_rdata[25]``
     - clock to output
     - fast
     - 1.470
     - 1.439
     - 1.382
   * - ``reg_rdata[0]``
     - clock to output
     - fast
     - 1.325
     - 1.294
     - 1.239

The estimate is off by the gap between the mean and the late arrival at
the reference register, 0.03 to 0.06 ns. It reads setup high and clock to
output low by that amount, so the sign-off columns of the first table
understate the clock-to-output times by as much. Against sign-off's paths
the views read input setup 0.012 to 0.033 ns pessimistic, but clock to
output 0.086 to 0.201 ns short, which is optimistic for the parent. On
``reg_rdata[25]`` at the slow corner, 0.08 ns of the 0.201 ns lies in the
launch clock. The view's ``max_clock_tree_path`` of ``host_clk`` is
0.951 ns at that clock transition, and sign-off's path reaches the
launching register at 1.030 ns.

In run F, ``rd_rsp_tdata[0]`` is driven from the register
``u_host_read.out_data[0]`` through two hold buffers and the output
buffer, so neither its view figure nor sign-off's passes through an SRAM
view. Both read the kit's characterized SRAM views of each corner (slow at
1.08 V and 125 °C, typical at 1.20 V and 25 °C, fast at 1.32 V and
−55 °C). Sign-off's copies of the ``RM_IHPSG13_1P_1024x64`` and
``RM_IHPSG13_1P_512x64`` views are the kit's files byte for byte, so no
figure here rests on a typical-only or abstract SRAM model.

The four figures that run E also gave have moved, for example
``rd_req_valid`` from −0.911 to +0.810 ns of setup at the slow corner and
``rd_rsp_tdata[0]`` from 4.459 to 3.502 ns. Sign-off's figures moved with
them, so the views still follow sign-off, and run E's figures no longer
apply.

Not run
-------

The ECO and final stages were not run through make, so the layout that the
new margins give is not yet built or signed off. The make targets
``corner-timing`` and ``handoff`` were not run either. Their scripts were
run directly with the same settings. The route check and the clock skew
check on the per-corner SPEF files were not run.

The run F views were read as they were built and not rebuilt. No timing
session was run on the views themselves, so the figures above are table
reads and not a parent's timing, and hold was not compared. The short
clock-to-output of the views against sign-off was not traced beyond the
launch clock.
