.. ----------------------------------------------------------------------
.. index.rst  Table of layout and sign-off runs
.. ----------------------------------------------------------------------

==============
Run Records
==============

1 Table of Runs
===============

Every layout run that decided something is listed below, failed ones
too. Slacks are at the slow corner with 35 ps of uncertainty and 5%
derates. WNS, TNS and hold come from the router's own report of the
routed database unless the stage is a sign-off run. Overflow counts the
global-route edges over capacity that have no free track. DRC counts the
detailed router's markers, or the sign-off deck's where it ran. Area is
the standard-cell area reported after routing.

==== ========== ======================= =========== ======== ======= ======== ======== ===== ========
Run  Level      Change                  Stage       WNS ps   TNS ps  Hold ps  Overflow DRC   Area um2
==== ========== ======================= =========== ======== ======= ======== ======== ===== ========
1    sf_bank    First RTL, 30 um column route       +244     0       +13      0        0     ,
2    sf_bank    Columns 21.7 um         route       +125     0       +11      0        0     7,879
3    sf_bank    As run 2                sign-off    +205     0       +10      ,        0     1,427
4    iapetus_sf First RTL on run 2      route       +53      0       +10      0        0     64,293
5    iapetus_sf Consistent rebuild      sign-off    RUN5_WNS ,       RUN5_HOLD ,       ,     ,
6    iapetus_sf Strip grid, test buffers route      +23      0       +11      0        0     64,389
==== ========== ======================= =========== ======== ======= ======== ======== ===== ========

2 Records
=========

The records below give the cause and the fix of each decisive run.

.. toctree::

   01_bank_utilization
   02_bank_first_signoff
   03_top_first_signoff
   04_top_ir_drop
