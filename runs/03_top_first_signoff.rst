.. ----------------------------------------------------------------------
.. 03_top_first_signoff.rst  First sign-off run of the top level
.. ----------------------------------------------------------------------

============================
Run 5: First Top Sign-off
============================

The first ``signoff run signoff/iapetus_sf.toml --only logic,timing,layout``
ran on a top that had been routed against one partition view while the
partition was rebuilt underneath it. The run read the new partition LEF
and Liberty with the old top DEF, and most of its failures came from that
mismatch.

::

    ERROR parasitics   [ERROR STA-1670] .../parasitics/SS.spef line 634166, syntax error
    FAIL  routing      fail opens: 463 of 27611 signal nets open: _06155_ (u_bank0/acc_valid on M5 ...)
    FAIL  macros       fail liberty/sf_bank: 1 differences from the LEF: sf_bank_slow.lib lacks test_mode
    FAIL  equiv        5 of 5561 registers' next states differ from the synthesised netlist: u_ctrl.u_regs.ready_q ...
    FAIL  crossings    61 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_ctrl.u_sync_hresetn.sync_stage1_q ...
    FAIL  structure    19 unread inputs not listed under [[allow]]: ahb_htrans[0], ahb_hwdata[16] ...

The SPEF error was a net left with no connection once the partition
lost its ``test_mode`` pin, and the opens and shorts sat on partition pins
that had moved. Both levels were rebuilt in order from committed files,
and the layout stages now redo only when their inputs' content changes.
The crossings (reset ports, ``pwr_good``, the register handshake and its
held data) and the unread AHB and reserved request bits are listed with
their reasons in the configuration. Scan chain 2 ends on an hclk flop,
so its ports now count from ``hclk`` in every mode.

The run after the rebuild (run 6 of the table) passed routing, slack,
crossings, equivalence and structure, and left two failures.

::

    FAIL  electrical   fail slew/func/SS: 12 pins over; worst u_steer.g_issue[3].u_gate_issue.u_icg/SE 0.4239 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 3.916 % (at most 1.7), 27.4 mV at u_tracker.u_attr0.u_macro
                       fail drop/VSS: 4.3761 % (at most 1.7), 30.6 mV at u_tracker.u_attr0.u_macro

The slew failure is the test enable of the clock gates. The functional
constraints hold ``test_mode`` constant, and port buffering and design
repair pass over constant nets. A buffer inserted by hand made it worse
(96 pins, 1.1 ns), because the tree builder then moved the issue
registers' gates next to the southern partitions, 145 um from their
buffer. The case values are now lifted while the port buffers are placed
and while design repair runs, at placement and again after the tree. The
IR drop is the subject of its own record.
