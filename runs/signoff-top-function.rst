signoff top-func: bench, coverage and mutants of the top
========================================================

After the clock-domain fix (commit 5dd758d) and the Icarus rewrite (e6893fd) the bench
passed all eleven runs on our own build, so we ran the sign-off command's function checks.

::

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed, 218 s
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      1 of 2 items passed, 1014 s
           fail all: 60 % (at least 85), 18 of 30 caught
   figures: bench_ingest_rate_pct=100 bench_drain_rate_pct=100

The control mutants pass. The twelve general survivors sit in the packer's credit return,
a completion counter's bit 20, the zone table's first read after reset, zone RESET of an
OFFLINE zone, the lanes' scrambler state, bank read arbitration and status queue, the
start-up release of the lanes, the completion skid buffer under back-pressure, a lane
clock mux in scan mode and the lane's reset order. Each needs a better test, not a design
change; the miss stands in signoff/pending until the bench catches them.

Not run here: gate-level simulation, which needs the final netlists.
