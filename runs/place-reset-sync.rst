Unconstrained endpoint at the pixel reset's crossing into pclk
==============================================================

Run: ``make synth flow-ci`` on commit c240071.

The flow stopped at its first constraint check:

.. code-block:: text

   Warning: There is 1 unconstrained endpoint.
     u_apb.u_pixel_reset_sync.first_stage$_DFF_PP1_/D
   [ERROR FLW-0960] check_setup found 1 kinds of gaps in the constraints

The APB half learns of a pixel-domain reset through a synchronizer in pclk,
and that synchronizer took the reset pin on its data input. The pin has no
input delay, so the path carries no clock, and the set_max_delay on the
reset pins bounds it without making the endpoint constrained. Sign-off's
constrained check would fail on it the same way.

The pin now clears a pclk reset synchronizer of its own (asynchronous
assertion, release after two pclk edges), like every other reset in the
block. The APB half still sees the assertion at once, which the
specification needs for refusing accesses, and the reset pin meets only
reset inputs, which the existing bound covers.

========================  ============  ============
Figure                    Before        After
========================  ============  ============
Flow                      stopped       placed
Unconstrained endpoints   1             0
Bench runs                9 of 9        9 of 9
WNS func, slow, placed    --            +0.110 ns
========================  ============  ============
