Release 1.0.1: revision B's own limits, the APB crossing simulation
===================================================================

Run: ``git clone`` of commit a06e844 into a new folder, then ``make signoff``
with nothing built, on 8 threads. It took 63 minutes. Every one of its twelve
steps passed:

.. code-block:: text

   === signoff-full            SIGNOFF PASS biarritz_swi: 29 passed;
                               not applicable: lock, frozen, rebuilt, levels, faults
   === worst-paths             passed
   === check-final             pix_clk: insertion delay 3.268 ns, skew 0.340 ns
                               scan shift: pass; cut and crossed copies FAIL, as they must
                               xsim: 2 passed, 0 failed
   === check-floorplan         5 passed, 0 failed
   === check-floorplan-fails   FAIL outline on the wrong outline, as it must
   === apb-cross               APBX 5000 accesses, 2500 reads checked, 5000 handshakes
                               APBX PASS
   === apb-cross-fails         APBX FAIL 2893 changes of held outputs, 2893 of them on hs_write
   === revb-signoff            SIGNOFF PASS biarritz_swi_revb: 30 passed;
                               not applicable: lock, rebuilt, levels, faults
   === revb-check              limits file, m_def pins, clock (3.271 ns, 0.340 ns),
                               scan shift and reset simulations pass; each failing case fails
   === handoff                 views of both revisions
   === handoff-check           PASS every figure within 10 ps of sign-off
   === handoff-check-fails     FAIL 37 figures on the unresolved budget, as it must
   signoff: 12 passed, 0 failed

Both layouts are those of release 1.0: the final DEF of each revision has
the same hash as in that run, so every layout figure of run record
release-1.0 holds (setup +0.458 ns, hold +0.121 ns, pix_clk 3.268 ns and
0.340 ns, 104.9 mW, 45,238 placed cells).

Revision B's stream budgets
---------------------------

Release 1.0 called the binding of revision A's stream budgets in revision
B's sign-off a fault of the command. It was the configuration: revision B
included revision A's limits file, whose stream entry comes first, and the
first matching port entry binds. Revision B now includes its own limits
file, written by ``make revb-limits`` from the locked file with only the
stream entry changed (inputs 0.3 and 7.0 ns, outputs 0.0 and 6.9 ns). The
target fails when the committed copy differs; it did once, when the file was
first written.

To see which budget binds, revision B's configuration was run once with
revision A's functional SDC in its place (``--only sdc``):

.. code-block:: text

   FAIL  sdc          21 of 23 items passed
       fail input_delay/func: m_def_tready, m_row_tready, s_pix_tdata[0] and 34 more:
            [0.3, 5.3] ns against the mean clock arrival at ss_100C_1v60 (min at most 0.3, max at least 7)
       fail output_delay/func: m_def_tdata[0], m_def_tdata[10], m_def_tdata[11] and 67 more:
            [0, 5] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 6.9)

With revision B's own SDC the same items pass (``input_delay/func`` and
``output_delay/func``: holds at 3 corners), and its audit SDC has
``set_input_delay 7.000000 ... -max`` on the 37 stream inputs and
``set_output_delay 6.900000 ... -max`` on the 70 stream outputs. The pending
list is empty, and the project's own budget check is gone.

APB crossing
------------

``make apb-cross`` runs the APB slave alone (scripts/apb_cross_tb.sv) at
pclk 20 ns against a register-file model on pix_clk 13.333 ns that
acknowledges after 0 to 5 cycles and releases after 0 to 5 more. The master
runs 5,000 back-to-back accesses that alternate reads and writes at changing
addresses, and drives random address, data and direction between them. At
every pclk edge the bench asserts that hs_addr, hs_wdata and hs_write do not
change from the request until the acknowledge has fallen; reads are checked
against the model. ``make apb-cross-fails`` applies a patch that loads the
write flag on every edge, and the same bench then reports 2,893 changes of
hs_write while held. The bench also passes in Verilator 5.

No tag exists in the repository; releases are named by commit.
