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
