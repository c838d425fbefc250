First floorplan runs
====================

Runs: ``make place`` on a stand-in netlist of the top's exact ports, the
nine macros and about 37,600 cells, before the RTL was complete; then on
the first synthesized netlist of the RTL.

Three faults showed on the first run and were fixed before the second:

* The east pins stuck 0.4 um out of the die. They now sit inside it, and the
  10 um core inset is rounded up to the site and row grid (10.12 um across,
  10.88 um up).
* The met5 strap offset counts to the strap's centre, so it is set to 30 um
  to put the first VPWR strap 30 um above the core's south edge.
* The stock macro placer, which the flow runs anyway, turned its default
  40 um halo into soft blockages. The halo is now 10 um.

================  ===========  ============  =================
Run               Netlist      Stage         WNS, slow (ns)
================  ===========  ============  =================
first             stand-in     placed        -0.23
second            stand-in     placed        +0.342
trial             RTL, L = 4   placed        +0.501 (func)
================  ===========  ============  =================

The flow's own checks were each seen to stop it on a bad input:

==============================================  ======================================
Bad input                                       Result
==============================================  ======================================
SDC query of a port that does not exist         stopped, FLW-962
m_def output delays removed                     stopped, FLW-960, 34 unconstrained ends
model-map channel of 30 um                      stopped, FLW-930, macros closer than 60 um
SRAM vccd1 connection removed                   stopped, FLW-940, 9 unconnected pins
==============================================  ======================================

The floorplan check (``scripts/check_floorplan.py``) also failed on
hand-edited DEFs with a macro in orientation E, a macro inside the east
strip, two east pins swapped, and a scan connection cut. The square core of
tests/cases/wrong_outline is kept, and ``make check-floorplan-fails``
passes only while the check fails on it. The hand-edited DEFs were not kept.
