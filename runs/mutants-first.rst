First mutant run
================

Run: ``signoff run signoff/biarritz_swi.toml --only mutants`` on commit
c18cf37 (the nine bench runs of the first testbench), 396 s with six jobs.

================  =========  ==========  ========
Draw              Caught     Needed      Verdict
================  =========  ==========  ========
all (30)          24 (80%)   26 (85%)    fail
control (20)      passed     14          pass
================  =========  ==========  ========

Survivors of the general draw:

* u_remap.pack_word never reset: its bytes are overwritten before any word
  is written, so no short run shows it.
* bit 0 of an accumulator step in the offset search inverted: the chosen
  offsets move only where two totals differ by one.
* the hold condition of the APB half's direction flag inverted: the master
  keeps PWRITE stable during an access, so the flag only differs after the
  pixel half has already taken it.
* u_line_buf_1 port 0 enable stuck at 1: extra reads that nothing uses.
* a bit of the clusterer's queued-event flag: only seen when an event and a
  row queue up together.
* bit 1 of a seam difference sum stuck at 1: the offsets move only near a tie.

The two control survivors are in the stitcher's count of rows added to a
band, which matters only when a band end follows a band with no rows.
Each survivor is answered with a better test, never a change to the design.
