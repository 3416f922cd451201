.. ----------------------------------------------------------------------
.. 01_bank_utilization.rst  Partition utilization at the measured size
.. ----------------------------------------------------------------------

=====================================
Run 1 and 2: Partition Utilization
=====================================

The first layout of ``sf_bank`` (run 1, ``make layout-bank``) routed with
no marker and +244 ps of setup slack, but the floorplan check failed on
utilization.

::

    FAIL  utilization  46.9% (cells and taps 1238 um2, macros 6368 um2), setting 53%, target 53 +/- 5

The plan had sized the core for 20,000 cells, while the first synthesis
gave 8,536. The way-logic columns were held between 30 and 38 um, so the
core stayed 126.9 um wide and the macros alone filled most of it. By the
specification a low count corrects the planned size, and nothing is added.

The columns were allowed down to 20 um, so the core width now follows
from 53% at the measured cell area. The check's column target moved from
34 um to 22 um with the same 4 um tolerance. The results are compared
below.

================== ============= =============
Figure             Run 1         Run 2
================== ============= =============
Core               126.9 x 130.1 110.3 x 130.1
Columns            30.0 um       21.7 um
Utilization placed 47.1%         54.3%
Setup slack        +244 ps       +125 ps
Hold slack         +13 ps        +11 ps
Router markers     0             0
================== ============= =============

The narrower columns cost slack on the decision stage, whose path from
the B2 registers now crosses the middle pair, but 125 ps remain. The
picture of run 2 shows both columns filled and the coarse macros'
channels free. Routing congestion in the columns was not examined beyond
the router's marker count.
