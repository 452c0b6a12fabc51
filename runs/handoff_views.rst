Hand-off views against the block
================================

A parent that times the block by its Liberty views must read the same port
slacks as the block's own timing. The record of the parasitics correlation
(section Hand-off views) had found the views' clock to output 0.086 to
0.201 ns shorter than sign-off on run F's layout, and no timing session had
been run on the views themselves. This record traces that gap, the fix of
the views, and a layout change that the new check then asked for.

The check
---------

``make check-views`` writes a parent netlist that holds one instance of the
block (``scripts/view_wrapper.py``) and times it at each corner with that
corner's view and the kit's cells, one corner a session. It then times the
routed block alone on the same corner's SPEF under the same constraints
(``scripts/view_ports.sdc``): clocks at the ports, the ``sg13g2_buf_2``
driver on every input, 20 fF on every output, 5% derates, and each port's
input or output delay counted from its clock port. In the parent the
block's instance is held at a derate of 1.0. ``scripts/compare_ports.py``
then compares every port's worst setup and hold slack, and fails where the
view reads more than 0.020 ns better or 0.050 ns worse than the block, or
where a port is timed on one side only. The resets are left out, because
the block bounds them by a delay from the port with no hold check. The
register port's data inputs are compared on the core clock that captures
them, with no exception between the clocks on either side.

Cause of the short clock to output
----------------------------------

The timing model applies the constraints' derates to its setup and hold
figures but not to its clock-to-output arcs. Written once with the derates
and once without them on run F's layout at the slow corner, the setup
figure of ``rd_req_valid`` moved from +0.562 to +0.810 ns, while every
clock-to-output table and the clock tree paths stayed the same to the last
digit. Sign-off derates the launching clock path and the data path by 1.05
late and 0.95 early, which is the gap found before. The rest of it, about
0.03 ns on ``reg_rdata[25]``, is sign-off's input driver on the clock port,
which the views leave to the parent.

``scripts/derate_view.py`` now scales the delay tables of every
clock-to-output arc, and of the clock tree path groups, by the late and the
early derate of the functional constraints (the groups with an
``sdf_cond`` hold the early times). It refuses constraints whose cell and
net derates differ or are missing, and a view whose early and late groups
do not pair up. Transitions and timing checks are left as the model wrote
them.

On run F's layout, with the view as the model wrote it and with the scaled
view, the inputs read the same, since the scaling leaves the timing checks
alone:

.. list-table:: View minus block, run F layout, slow corner (ns)
   :header-rows: 1

   * - Ports
     - Model as written
     - Scaled view
   * - outputs, setup
     - +0.091 to +0.281
     - −0.009 to −0.001
   * - outputs, hold
     - +0.090 to +0.269
     - +0.001 to +0.005
   * - inputs, setup
     - −0.066 to +0.005
     - −0.066 to +0.005
   * - inputs, hold
     - −0.006 to +0.063
     - −0.006 to +0.063

Long wires at the inputs
------------------------

The scaled views still failed the check on run F's layout, on inputs only.
``scan_in[6]`` read hold 0.063 ns better in the view at the slow corner,
0.055 at typical and 0.040 at fast, and ``scan_in[5]`` and ``time_us[23]``
up to 0.029 ns. The views listed these pins at 298, 208 and 175 fF, and
``reg_addr[4]`` and ``reg_req`` at 112 and 61 fF, where the median input
is 3.8 fF. The block's timing showed why: ``scan_in[6]`` reached its first
cell, a ``sg13g2_buf_1`` that placement's repairs had added, over 1.7 mm of
wire, and the parent's driver sees that wire as one lumped load, so its
delay in the parent is longer than into the real RC wire (0.535 against
0.442 ns).

``buffer_ports`` leaves out an input that already drives one buffer. Ten
inputs had kept such a buffer from placement, 70 um to 1.7 mm from the pin.
The clock stage now moves each of them to its pin before the repairs, which
then buffer the wire behind it (``flow/modena_rm/clock.tcl``). After the
change the largest input capacitance in the views is 43 fF, on ``core_clk``,
and ``core_rst_n`` has 42 fF. ``core_rst_n`` still reaches its first buffer
over 368 um, since that net had more than one load when the clock stage
ran.

The new layout gave one pin over the capacitance limit at sign-off: the
inverter ``_056661_`` drove 303.5 fF against 300 fF. The flow's own
electrical report listed it at the limit with a slack of −0.00. The ECO now
runs ``repair_design`` with a 5% slew and capacitance margin on the
extracted routes before the timing repairs, which resized four cells and
rerouted 139 nets. Sign-off's electrical check then passed.

Result
------

On the new layout, ``make check-views`` at each corner gave:

.. code-block:: text

   slow
   PASS max inputs: 179 ports, view minus block +0.000 to +0.003 ns
   PASS max outputs: 120 ports, view minus block -0.007 to -0.001 ns
   PASS min inputs: 179 ports, view minus block -0.004 to -0.001 ns
   PASS min outputs: 120 ports, view minus block -0.000 to +0.004 ns
   fast
   PASS max inputs: 179 ports, view minus block +0.000 to +0.003 ns
   PASS max outputs: 120 ports, view minus block -0.003 to -0.001 ns
   PASS min inputs: 179 ports, view minus block -0.003 to -0.000 ns
   PASS min outputs: 120 ports, view minus block +0.000 to +0.003 ns

The typical corner lies between them. On run F's layout, ``make test-check-views``
fails the model as written (outputs 0.09 to 0.28 ns optimistic, the most on
``scan_out[4]``) and fails
``derate_view.py`` on constraints without a derate.

The layout checks of sign-off were run on the new layout with ``--record``
(placement, antenna, electrical, slack, macros, power, routing, IR,
exceptions and clocks, all passed), and ``runs/signoff.csv`` holds their
figures. The route gate, the withdrawn-shape check, the equivalence proof of
the routed netlist, the own checks, the pin-order check and the hold
classes passed on the same layout.

.. list-table:: Run F layout and the new layout
   :header-rows: 1

   * - Figure
     - Run F
     - Port buffers at the pins
   * - Setup, sign-off
     - +0.236 ns
     - +0.161 ns
   * - Hold, sign-off
     - +0.082 ns
     - +0.083 ns
   * - Setup ``core_clk``, flow, slow corner
     - +0.131 ns
     - +0.065 ns
   * - Power, sign-off
     - 76.92 mW
     - 76.98 mW
   * - Cell area, final
     - 2,084,096 um2
     - 2,085,199 um2
   * - Routed cells
     - 91,376
     - 91,385
   * - Hold buffers
     - 1,461
     - 1,458
   * - Largest input capacitance in the views
     - 298 fF (``scan_in[6]``)
     - 43 fF (``core_clk``)

Setup at sign-off is 0.075 ns lower. The worst path was not traced against
run F's. The whole sign-off of this layout is the release run (record of
release 1.0).

Named ports of the release views
--------------------------------

The table of the parasitics correlation record (section Hand-off views),
read again on the release views with ``scripts/liberty_ports.py`` at a
clock and input transition of 0.1 ns and a load of 20 fF, against run G's
``sta.tsv`` of each corner. Sign-off's figures are estimates, derived from
each port's worst slack with the mean register clock arrival as the
reference, which reads setup high and clock to output low by 0.03 to
0.06 ns (same record). No figure rests on a typical-only or abstract SRAM
view. Figures in ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Slow, view
     - Slow, sign-off
     - Typ, view
     - Typ, sign-off
     - Fast, view
     - Fast, sign-off
   * - ``rd_req_valid``
     - setup
     - +0.042
     - +0.008
     - −0.062
     - −0.056
     - −0.126
     - −0.134
   * - ``reg_req``
     - setup
     - +1.222
     - +1.222
     - +0.677
     - +0.684
     - +0.382
     - +0.392
   * - ``rxa_tvalid``
     - setup
     - +1.319
     - +1.331
     - +0.786
     - +0.800
     - +0.480
     - +0.494
   * - ``reg_rdata[0]``
     - clock to output
     - 2.685
     - 2.653
     - 1.791
     - 1.753
     - 1.268
     - 1.231
   * - ``reg_rdata[25]``
     - clock to output
     - 3.458
     - 3.405
     - 2.194
     - 2.146
     - 1.482
     - 1.439
   * - ``rd_rsp_tdata[0]``
     - clock to output
     - 3.699
     - 3.647
     - 2.339
     - 2.270
     - 1.570
     - 1.500

``reg_req`` now agrees without the driver correction that run F's views
needed, since its pin no longer carries 61 fF of wire. The clock-to-output
figures of the views lie 0.032 to 0.070 ns above the estimates, which is
the estimate's own bias. ``make check-views`` gives the exact comparison,
port by port, within 0.007 ns. The setup of ``rd_req_valid`` moved from
+0.810 ns on run F's layout to +0.042 ns, and sign-off's estimate with it
(+0.794 to +0.008 ns). At sign-off its worst setup path, to
``u_host_read.request_ready``, has 2.435 ns of slack in run G against
1.642 ns in run F. The cause of that change was not traced. The views were built by ``make handoff`` on a build whose
final DEF and netlist are identical, byte for byte, to run G's.
