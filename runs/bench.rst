Bench and mutant runs
=====================

First bench run on the full RTL
-------------------------------

``signoff run signoff/rqd_top.toml --only lock,design,bench`` on commit
7d4742c's RTL passed 11 of 12 runs. The ``l48`` run failed::

  ERROR cycle 1746 bench: drain spacing 14.02 cycles over 14

All the excess was in the first gap: column 1's header came 15 cycles after
column 0's, and every later gap was 14. A frame spans ceil(L/8)+9 cycles from
header to trailer, because its data beats follow the drain row's coefficient
beats, so the second header waits one cycle for the first trailer. The slot
rate at the chain head was 14 cycles throughout. The Interface document had
stated only the slot rate, and the bench compared header spacing with it. The
Interface now states the header spacing at the port (first gap ceil(L/8)+9,
later gaps ceil(L/8)+8), and the bench checks both. With that, all 12 runs
pass at both levels::

  INFO drain at L = 48: 48 headers, first gap 15, then 14.00 cycles apart on average
  figures: bench_row_cycles=16 bench_block_cycles=2269 bench_latency_cycles=91

Mutants
-------

The first mutant run (``--only mutants,coverage``, 30 drawn over all modules
and 20 in control logic) passed both bars and coverage, with five survivors.
Each got a sharper test (commit d6c490a), and the second run left one:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test added
     - Second run
   * - sub-block number bit 7 stuck at 0 in the header
     - ``subblocks`` runs empty starts up to number 200
     - caught
   * - one bit of the inverse table
     - case ``inverse_sweep`` normalizes every nonzero coefficient
     - caught
   * - first synchroniser stage without reset
     - first credit must come at the 11th edge, not the 10th
     - caught
   * - output credit loaded while the output is stalled
     - ``ready_random`` stalls every trailer for one cycle in ``l13``
     - caught
   * - index bit 1 stuck at 0 in the slot's zero mask of tile 8, stage 0
     - none: with a coefficient beat index of 4 the comparison gives the same
       result for every index, so the mutant is equivalent in that tile
     - survives
