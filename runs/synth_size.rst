First synthesis and the coarse kernel height
============================================

The full RTL was synthesized at each allowed ``COARSE_ROWS`` with the
project's flow settings (``make synth`` with ``VERILOG_TOP_PARAMS`` set to
the height, slow library, area script, ``REMOVE_ABC_BUFFERS``). Counts come
from each run's ``synth_stat.txt``. Buffers are left out because the flow
removes them before placement.

============== ======= ======= ============ ======= =====
rows           total   buffers logic cells  flops   gates
============== ======= ======= ============ ======= =====
5              48,241  9,570   38,671       5,451   226
7              83,482  43,069  40,413       5,649   231
9              86,937  44,870  42,067       5,848   236
============== ======= ======= ============ ======= =====

The logic grows by about 1,700 cells for each two rows, so the planning
figure of 32,000 cells is passed at every height. Five rows comes nearest,
and the design was set to ``COARSE_ROWS`` = 5 with four SRAMs. The bench
was run again at 5 rows on regenerated cases, and all twelve runs passed.

The mapper's buffer count differs by a factor of four between 5 and 7 rows
for nearly the same logic. This was not investigated, since the buffers are
removed before placement.
