Run clean-3: make signoff from a clean checkout
===============================================

Run clean-3 is one ``make signoff`` from a fresh clone of commit 866200f,
with build/ a link to an empty folder, started at 19:32:29 UTC on
2026-12-25. The clone stands beside the project's checkout, so that the
sign-off command's lock comparison runs in it. Its tile is run tile-11 and
its top run top-21 in the "Runs" table. This record was written while the
run was in the tile's flow; what the run gives is added below when it
ends.

What changed since run clean-2
------------------------------

Run clean-2's build did not survive to this session: its top (top-20) was
in detailed routing when the working session ended, and the routed top,
its sign-off run and the own checks were never read. What it showed up to
global routing (runs/clean-2.rst) was that splitting every leaf over 50 um
once left two kinds of long leaves: a whole leaf of 48 um in the output
buffer, at 81.2 ps of clock slew at SS by the global routing estimate, and
in trial top-20a a half of a split leaf that still spanned 95 um (61.8 ps
at SS). The limit is 60 ps at TT, and top-19's sign-off read about 0.7 of
the SS estimate at TT on its worst pin, so 81.2 ps left a margin of a few
picoseconds.

Commit 866200f splits a leaf again until each leaf with two or more sinks
is within the span, and lowers the span (``RQD_CTS_LEAF_SPAN``) from 50 to
40 um. The loop was run, before the commit, on a small database of our own
(three leaves of 9, 3 and 2 flip-flops over 200, 25 and 100 um, span 40
um): it made 6 splits, and every leaf that it left held one sink or spanned
25 um or less. The `make signoff` of run clean-2 is otherwise unchanged:
the Makefile's sign-off steps carry ``--record`` and no ``--release``.

Result so far
-------------

Read at 21:20 UTC, with the top in detailed routing. This machine is
faster than the one of runs clean-1 and clean-2: the same stages take
about half the time.

- The tile (tile-11): the same database as tile-8, tile-9 and tile-10 (the
  routed database's SHA-1, 893bbea5...). Detailed routing 26.9 minutes at
  14 threads; tile GDS at 20:12:48 UTC, 40 minutes after the start. Its
  sign-off run (make's step, 6 jobs, 20:13:47 to 20:28:09 UTC): SIGNOFF PASS, 28
  checks, the lock compared, figures equal to the record (runs/signoff.csv
  unchanged). The tile's release run (``make release-tile`` in the same
  clone and build, beside the top's flow, 20:35:21 to 20:51:51 UTC): SIGNOFF PASS
  rqd_tile with ``--release``, 28 checks, the record compared (17 items).
- The top (top-21): clock tree with 501 splits of leaves over 40 um
  (clean-2: 183 leaves split once at 50 um), the strips balanced to the
  tiles at FF in two passes, tile clock pins within 5.9 ps at FF (248.4 to
  254.3 ps) and 8.6 ps at SS (placement estimate). Global routing without
  overflow (demand 857,837; M5 76,314, M6 85,707), setup -1.3 ps and hold
  -8.8 ps at its end (the flow's estimates, before the hold ECO on the
  routed top). The worst clock-pin slew at SS by the global routing
  estimate is 39.0 ps, at ``u_output_buffer/g_data[11].entry[17]``, and no
  pin is over 60 ps (clean-2: 81.2 ps, 3 pins); read in a session of our
  own on the global routing database.
- Detailed routing from 20:41 UTC: pass 0 took 25.9 minutes, 11,494
  violations after it (clean-2: 46.5 minutes and 7,768 on the older
  machine).
