function-1: mutants of the first bench
======================================

The first whole function run (``make function`` at commit 861975c) passed the
bench (16 of 16) and coverage, and missed the mutant bar::

    FAIL  mutants      1 of 2 items passed, 477 s
          fail all: 76.667 % (at least 85), 23 of 30 caught

The seven survivors showed what the runs never reached: packet-bank
normalization with mantissa bit 12 leading, packet-bank saturation at
exponent 31, increments at exponents of 15 and above in both banks, the
scan-mode bypass of the core reset synchronizer, the length of the post-reset
clear, and a second new heavy flow in the slot after an accepted report. The
bench was also lenient about the number of reports held before a refusal.

The saturate, heavy, registers, ecc, scan and reset runs gained directed
cases for each, and the specification now gives the exact edge of the first
returned descriptor after a core reset, so that the bench can hold the design
to it. The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Bench
     - Coverage
     - Mutants, all
     - Mutants, control
     - Bench time
   * - function-1
     - 861975c
     - 16 of 16
     - pass
     - 23 of 30
     - pass
     - 6.6 s
   * - function-2
     - c796919
     - 16 of 16
     - pass
     - 29 of 30
     - 20 of 20
     - 8.3 s

The one survivor of function-2 inverts bit 5 of the front end's clear counter.
The counter still reaches its end value after the same number of increments,
and only the bit's toggling after the clear differs, which no output sees.
signoff did not try to prove it equivalent, because the design is too large
for that analysis.
