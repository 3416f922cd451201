.. ----------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------------

============================
IAPETUS-SF Design Review
============================

1 Findings
==========

The plan was worked through concrete failing cases before design work
began (DR-01 to DR-12), and again after its fixes had changed the
architecture (DR-13 to DR-18). The first full sign-off of both levels and
a review of its tests and records gave DR-19 to DR-27. The open items of
release 1.0 and the work of release 1.1 gave DR-28 to DR-35, the
1 GHz speed grade of release 1.2 gave DR-36 to DR-39, and the macro clock
gates of release 1.3's recovered part gave DR-40 to DR-42. The review of
the 256x256 derivative's plan and RTL patch gave DR-43 to DR-47. Each
fault found is listed in the table below with its severity, its fix and
the test or run that covers it. Runs named ``test=...`` are runs of the
top-level testbench, as the sign-off bench stage
(``signoff run --only bench``) makes them. A fault is closed when its
covering run exists and passes, documented when its fix is a statement
in the documents that no run covers, and open otherwise. Where a row
names the protocol models, their results are given in the Protocol Model
Check section of the IAPETUS-SF Implementation Plan.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 27 21 5

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - State
   * - DR-01
     - Y (line L2, set 17) issues while an older X waits behind another
       entry on line L1. X then issues to set 17 before Y's write, rewrites
       the set from stale data and drops Y's new way, and Y's agent holds
       L2 untracked.
     - high
     - The set-busy check covers every access in flight to that set,
       whatever its age.
     - ``test=hazards`` (seven timings), models: see section Protocol
       Model Check
     - closed
   * - DR-02
     - V (read unique, coarse hit in region R) holds its completion for
       responses or ``cmp_credit``. A misses in the same set and evicts R,
       and A's region snoop reaches an agent before V's completion, which
       leaves that agent owning a line of R that nothing tracks.
     - high
     - Region invalidation snoops wait until every entry of that region
       whose result has returned has sent its completion.
     - ``test=hazards`` (completion held by ``cmp_credit``), models: see
       section Protocol Model Check
     - closed
   * - DR-03
     - After A evicts coarse region R, an older waiting V or a younger B to
       a line of R issues, misses because R is gone and completes unique
       while an agent of R's groups still holds the line.
     - high
     - The evicting entry keeps R in its match field until its last
       response, and every entry of R waits for it, whatever its age.
     - ``test=hazards`` (older and younger requests to the evicted
       region), models: see section Protocol Model Check
     - closed
   * - DR-04
     - Access A starts at edge 3 and writes at edge 7. Access B to the same
       bank starts at edge 6 and reads at edge 7, on the edge of A's write.
     - medium
     - A start is refused one or three edges after another start in the
       same bank, and an idle bank starts on any edge. Fixed start parity
       was rejected because it costs the idle case a cycle.
     - Spacing assertion in ``rtl/bank/sf_bank_lookup.v``, active in every
       testbench run, ``test=hazards`` (bursts to one bank and to all
       banks), ``test=latency`` on both parities
     - closed
   * - DR-05
     - The completion needs fields held in the 32x46 macros, whose read is
       clocked, and a request whose first output is its completion took
       10 cycles.
     - medium
     - The top carries the issued entry number beside the bank pipeline
       and reads the attributes at edge 7.
     - ``test=latency`` (26 request kinds, both parities, 8 cycles)
     - closed
   * - DR-06
     - A read shared accepted after the banks-off command is recorded in a
       bank that is then powered off and cleared. A request accepted after
       issues stop never starts wake. An I/O read queued for a bank when
       issues stop never completes.
     - high
     - A caching request accepted between the command and isolation aborts
       the sequence, wake starts on the level of a waiting caching entry,
       and waiting I/O entries take the no-snoop path with the banks off.
     - ``test=banks_off`` (OFF sweep over the three windows)
     - closed
   * - DR-07
     - Shifting the top chain toggles the power sequencer's ``pwr_sf_en``
       and isolation registers, which can drop ``VDD_SF`` and gate the
       partition scan outputs with top chain data.
     - high
     - ``test_mode`` holds ``pwr_sf_en`` high and the clamps open, stated
       as case values in shift.
     - Scan shift simulation (``make own-scan-top``), ``pwr_sf_en`` held
       at 1 over 13,584 shifts and the bank chains intact through their
       clamps
     - closed
   * - DR-08
     - A wake two cycles after ``pwr_sf_en`` falls sees a stale high
       ``pwr_good`` and releases isolation. The regulator then drops the
       rail under live banks, and unknowns reach the top.
     - high
     - Banks off is entered only after ``pwr_good`` is seen low and a
       minimum off time has passed, wake waits for a rising ``pwr_good``,
       and a fall while the banks are on asserts isolation at once.
     - ``test=banks_off`` (early wake, late ``pwr_good``),
       ``test=pwr_lost`` (drop), netlist simulation with ``VDD_SF`` off
       (``make own-rail``)
     - closed
   * - DR-09
     - BIST of the attribute macros with 20 live entries zeroes their
       attributes, and the requesters never get completions. Bank BIST
       clears every sharer while caches hold lines.
     - medium
     - A BIST start is accepted only while the top is quiesced and
       otherwise gets an AHB error. Bank BIST needs flushed caches and ends
       by clearing all sets.
     - ``test=bist`` (start under traffic, full pass)
     - closed
   * - DR-10
     - In steady overflow every merge evicts a coarse region and each agent
       of its groups answers. With one line per region that is four
       responses per lookup, which limits lookups to about 0.2 per cycle on
       the one request channel.
     - high
     - The workload mix is derived (regions of eight lines in one group, at
       most 20% allocating, 0.09 responses per cycle), and the run reports
       lookup and response rates, merges and evictions.
     - ``test=workload`` (939 lookups per kcycle, 0.066 responses per
       cycle)
     - closed
   * - DR-11
     - Back-to-back pairs left two 256x128 macros with 534 pins facing the
       partition edges and no cells in front of them, and the coarse macros
       above them filled 126 um of a 126 um core.
     - high
     - Face-to-face pairs around two way-logic columns, orientations MY,
       R0, MY, R0, and a core 130.14 um tall. The columns are 21.7 um wide,
       set by 53% utilization at the measured cell area.
     - Floorplan rules script ``scripts/check_floorplan.tcl``
       (``make check-floorplan-bank``), orientations MY R0 MY R0 and pin
       sides
     - closed
   * - DR-12
     - 32 entries at 0.9 requests per cycle allow a 35.6-cycle credit loop,
       of which at least 2 cycles are credit return and the mesh stop's
       turn. A 34-cycle mean lifetime then gives only 0.889.
     - medium
     - The mean entry lifetime is budgeted at 33 cycles, and the workload
       reports lifetime and credit return time separately.
     - ``test=workload`` (mean lifetime 15.0 cycles, credit return
       1.0 cycle)
     - closed
   * - DR-13
     - A's result carries evicted coarse region R and is registered at
       edge 7. The region compare against the tracker takes one more cycle,
       while the set is already free for issue, and B to a line of R issues
       in that cycle, misses and completes unique while an agent of R still
       holds the line.
     - high
     - The evicted region is compared with every allocated entry in the
       cycle after edge 7 and the blocking bits are registered at edge 8.
       The set of that access stays busy for issue until edge 8 inclusive,
       and every entry of the region, whatever its age, waits for the last
       invalidation response of the evicting entry.
     - ``test=hazards`` (a request 1 to 10 cycles after an eviction);
       ``make regions-check`` (a request 1 to 12 cycles after the
       eviction of a region whose tag bits 12 to 23 are all 0 or all 1,
       to that region or to the one that differs in tag bit 23 alone)
     - closed
   * - DR-14
     - Two banks started on the same edge return their results on the same
       edge, but the attribute macros have one read port, and one of the
       two completions is built without its attributes.
     - high
     - Steering starts at most one bank access per edge over all four
       banks, so at most one result returns per edge. The peak becomes 1.0
       lookups per cycle against the target of 0.9.
     - Assertion of one start per edge in ``rtl/top/sf_steer.v``, active
       in every testbench run, ``test=workload``
     - closed
   * - DR-15
     - Software writes the banks-off command after the flush, and a read
       shared is accepted in the clk domain while the command is still
       crossing from ``hclk``. The read counts as earlier than the command,
       is recorded in a bank, and the bank is then powered off with that
       sharer lost.
     - high
     - Banks off needs an ARM write first, and ``PWR_STATUS.ARMED`` is set
       once the clk domain has seen it. Software checks the caches only
       after ARMED is set. A caching request accepted while armed, or after
       OFF and before isolation, clears ARMED, aborts the sequence and sets
       the abort bit. OFF while not armed gets an AHB error.
     - ``test=banks_off`` (OFF without ARM, abort while armed and after
       OFF)
     - closed
   * - DR-16
     - Withholding credit returns does not stop a mesh stop that already
       holds credits. It sends requests after a BIST start that found the
       tracker empty, or into a clk domain held in reset by ``rst_n``
       alone. Those requests meet macros under test or a port in reset,
       and after the reset the mesh stop holds more credits than the filter
       has entries.
     - high
     - New output ``req_link_active``, low during the clk domain's reset and
       while ``CTRL.LINK_EN`` is 0 once the tracker has drained. While it
       is low the mesh stop sends nothing and discards its credits, and
       after each rise the credits are returned afresh as the Interface
       Specification, section 2.2, states. A BIST start needs
       the link low for at least 2 cycles, an empty tracker and no bank
       access in flight.
     - ``test=credits`` (messages on a down link, credits after the
       rise), ``test=bist``
     - closed
   * - DR-17
     - ``pwr_good`` falls while the banks are on and isolation is asserted
       at once. The results in flight pass the clamps as zeros, read as a
       miss with no sharers, and their requests complete unique while
       agents still hold the lines.
     - high
     - Results in flight are discarded, ``PWR_LOST`` is set and the power
       state becomes FAILED. Every class 0 request without a lookup result
       is held without a completion until ``rst_n``, and software resets
       the node and invalidates the caches.
     - ``test=pwr_lost``
     - closed
   * - DR-18
     - The clamps sat where the partition outputs enter the strip. The
       outputs of a southern bank cross the channels first and get
       repeaters on ``VDD`` ahead of their clamps, and those repeaters have
       floating inputs while ``VDD_SF`` is off.
     - medium
     - Each clamp is placed directly at its partition output pin, with
       nothing buffered between pin and clamp, and a check script requires
       in the placed netlist that every partition output net drives
       exactly one clamp input and nothing else.
     - Clamp check ``scripts/check_clamps.tcl``
       (``make check-clamps-top``, 344 outputs and 344 clamps), netlist
       simulation with ``VDD_SF`` off (``make own-rail``)
     - closed
   * - DR-19
     - From a random start the sequencer's bank reset register holds 0,
       and the partitions run out of reset for the first three clk edges
       until the synchronized reset reaches it. A partition check (no
       macro read and written on one edge) fires in the top's netlist
       simulation.
     - high
     - The reset port also drives the bank reset through one AND gate, so
       the partitions are in reset from the first edge with ``rst_n`` low.
       The release stays with the register.
     - Sign-off gatesim (three random starts and all ones, synthesized and
       final netlists), ``test=reset_clk``, ``make own-reset``
     - closed
   * - DR-20
     - The top's tree clocks bank 1's result registers about 40 ps after
       bank 1's own output registers, 43.1 ps of skew across the boundary
       against the 40 ps that the partition's port budgets allow.
     - medium
     - After the tree, each partition's clock pin and each boundary leaf
       net get delay buffers so that the top's boundary registers land on
       the partition's own register arrival.
     - ``make own-boundary`` (every bank, both directions, slow and fast)
     - closed
   * - DR-21
     - The memory-test engines are only ever run on fault-free macro
       models, so a march or compare fault that misses real defects passes
       every test.
     - medium
     - No design change. A bench sets one cell of each of the 27 macro
       models stuck at 0 and at 1 and requires the memory test to report
       exactly that macro, and nothing on a clean run. An engine that
       compares bit 0 alone is seen to fail it.
     - ``make tests`` (``test-bist-fault``, 54 trials, and
       ``test-bist-fault-case``)
     - closed
   * - DR-22
     - Entries 15 and 16 wait for bank 0 while new requests keep taking
       lower free entries in bank 0. Each start in bank 0 spaces the bank,
       a start elsewhere in that cycle moves the search past entry 16, and
       entry 16 is passed by 42 starts.
     - medium
     - A start never moves the search past a waiting entry that is held
       back only by its own bank, so the search waits at entry 16, and the
       starts that pass an entry that no order rule holds stay within the
       bound of the Interface Specification, section 3.5.
     - ``test=hazards`` (round-robin trials with the other entries in
       other banks and in the entry's own bank)
     - closed
   * - DR-23
     - A result is in flight from a bank other than bank 0 when
       ``pwr_good`` falls, so that bank's clamps are never seen while a
       result passes them.
     - low
     - No design change. ``test=pwr_lost`` loses the rail with a result in
       flight from each bank in turn, swept from 5 cycles before to 6
       after acceptance. The top drops every result registered on or after
       the loss edge, so in RTL simulation a clamp that stays open changes
       no output, and its mutant survives (listed in the README).
     - ``test=pwr_lost``
     - closed
   * - DR-24
     - An AHB access arrives in the first cycle after a one-cycle
       ``hresetn`` pulse, while the synchronized reset is still on its way
       to the slave. The specification gave no outcome.
     - low
     - The outcome of each transfer around the pulse is stated
       (Interface Specification, section 7), and the RTL meets it.
     - ``test=reset_hclk``
     - closed
   * - DR-25
     - ``pwr_good`` falls while the power sequence is in STOPPING. The
       specification gave no outcome for requests in flight or for a
       caching request accepted on the same edge.
     - medium
     - FAILED is entered as after any loss, the loss wins over an abort on
       the same edge, and every request without a lookup result is held
       (Interface Specification, section 5.4). The RTL meets it.
     - ``test=pwr_lost`` (STOPPING sweep)
     - closed
   * - DR-26
     - An evict waits while the banks are off. The message model starts
       wake for it, while the RTL completes it without a lookup.
     - low
     - The banks are empty while off, so an evict completes with
       COMP_ACK without a lookup and never starts wake (Interface
       Specification, section 5.2). Both protocol models now do the same.
     - ``make model`` (both models pass, the seven removed fixes still give
       their counterexamples), ``test=banks_off``
     - closed
   * - DR-27
     - The strip's 2 um M8 straps stood 0.5 um apart, and the router's
       report of the routed top held 15 spacing violations that no stage
       checked.
     - medium
     - The straps keep their width at a 6 um pitch with 1 um between them.
       The ECO stage now stops on any violation that the route stage left.
     - Route and ECO stages of ``make layout-top``, sign-off drc and
       routing
     - closed
   * - DR-28
     - ``pwr_good`` is first sampled low at the edge at which an uncontended
       caching request is accepted. Its access is started on the edge at
       which the state becomes FAILED, its bank is then in reset and never
       registers it, but ``LOOKUPS`` counts it.
     - low
     - ``LOOKUPS`` counts the accesses that a bank registers (Interface
       Specification, section 4.2), and the counter skips a start made
       while isolation is asserted. Release 1.1 makes the change as a
       functional ECO on release 1.0's routed top.
     - ``test=pwr_lost`` (loss first sampled at edges -1 to 2 around the
       acceptance, fails on the 1.0 RTL), sign-off of the ECO
     - closed
   * - DR-29
     - From an empty build folder the top was synthesized before the
       partition's layout had written its slow timing view, because the
       view was a prerequisite only when it already existed. The top then
       had no timing model of the banks.
     - medium
     - The view is a prerequisite of the top's synthesis. CI's early check
       of the top takes a netlist of its own without the view.
     - ``make -j4 layout-top`` from an empty build folder (run 17)
     - closed
   * - DR-30
     - A rail loss and the acceptance of a caching request fall on the same
       edge in STOPPING, or in ON with ``ARMED`` set. The specification
       named the precedence for STOPPING alone and not the edge.
     - low
     - The edge is the one at which the synchronized ``pwr_good`` falls,
       and the loss wins in ON as in STOPPING (Interface Specification,
       section 5.4). The RTL already behaved so.
     - ``test=pwr_lost`` (abort sweep, 50 trials)
     - closed
   * - DR-31
     - A tracker mutant (valid bit 29 stuck at 1 in the evicted-region
       match) survives every run.
     - low
     - It only rewrites the region fields of a free entry, which every
       reader qualifies with the valid bit and the next allocation
       overwrites. No test at the ports can observe it, and the design is
       left as it is.
     - ``make proof-mutants``: the mutated tracker is proved equal to the
       tracker's RTL at every output and macro pin from reset (run 21).
       None at the ports.
     - closed
   * - DR-32
     - An OFF write reaches the sequencer on the edge at which a caching
       request aborts the armed entry. The specification gave no outcome.
     - low
     - The abort wins, the write gets an OKAY response and has no effect
       (Interface Specification, section 5.2).
     - test=banks_off, abort edge sweep, in the bench of the 1 GHz grade:
       OFF on the abort edge and two edges either side, each outcome
       checked at the ports
     - closed
   * - DR-33
     - A steering mutant (bit 27 of the mask that starts the search at a
       stopped entry inverted) survives every run of both releases. The
       search then starts from a wrong entry only when an entry becomes
       eligible on the edge right after the search has stopped above it.
     - low
     - None needed in the design. A directed case makes entry 27 free of
       its set on exactly that edge and checks the start order that
       section 3.5 gives.
     - ``test=hazards`` (round-robin park trial, fails on the mutant)
     - closed
   * - DR-34
     - An entry whose bank set was started on the edge before is held back
       both by its bank's spacing and by the access in flight. The
       specification let the search pass it, while the RTL stops the
       search there, and a probe saw a different start order at the ports.
     - low
     - The RTL applies the in-flight rule from the second edge and lets the
       bank's spacing cover the first, which keeps the start bound of the
       Interface Specification, section 3.5.
       Section 3.5 now says so, and the RTL is unchanged.
     - ``test=hazards`` (round-robin set-edge trial)
     - closed
   * - DR-35
     - A partition mutant (way 2 left out of the tie-break that picks the
       oldest way for way 4) survived release 1.0's bench and was not
       listed. With ways 2 and 4 both oldest, both regions are merged into
       one coarse entry, and lines of both then miss.
     - low
     - None needed in the design. A directed case fills one set so that
       ways 0 to 4 tie at the oldest age and checks, from section 3.3,
       that only way 2's region is merged. The partition's sign-off keeps
       release 1.0's bench, so its own draw still counts the mutant.
     - ``test=latency`` (victim tie trial, fails on the mutant, run by hand)
     - closed
   * - DR-36
     - At 1000 ps the enable of each bank's root clock gate misses its
       gating check by 128 ps on release 1.1's layout (-10.5 ps after a
       new synthesis and repair). The plan had called the enable a
       registered copy of the issue state, while it includes the steering
       selection of the cycle, and the gate's clock came about 370 ps
       before the enable's launch.
     - high (1 GHz)
     - The plan states the enable as the RTL has it (section 9). The
       grade stands each gate at its partition's clock pin, where the
       tree reaches it about 120 ps later. The RTL is unchanged.
     - Runs 25 and 26, and the grade's sign-off (slack, gating checks)
     - closed
   * - DR-37
     - The partition's floorplan sizes its core from the cell area, so a
       new synthesis one site wider moved the pins of the mirrored copies
       off the top's tracks, and the top could not route.
     - high (1 GHz)
     - The grade fixes the partition's core at release 1.1's.
     - Run 23 (fails), run 24, and the grade's abstract held to release
       1.1's outline and pins (``make handoff-1g``)
     - closed
   * - DR-38
     - At 1 GHz the top's static drop exceeds its 1.7% share on ``VDD`` at
       the register files (1.71%) and on ``VSS`` at the south-east
       partition (1.84%).
     - high (1 GHz)
     - ``M7`` straps over the register files, and onto the partitions at
       3.6 um. The bumps and ``M9`` stay.
     - Runs 26 to 29, and the grade's sign-off (ir)
     - closed
   * - DR-39
     - The 1 GHz part drops the steering selection of the cycle from each
       bank's gate enable (``grade_1g/steer_gate_rtl.patch``), after the
       enables missed by 41 to 50 ps with release 1.1's pins. The review
       worked an access to an idle bank, starts 2, 4, 5 and 6 edges apart,
       reset, wake, memory test, banks off, a loss of ``pwr_good`` and
       test mode through the changed rule.
     - medium (1 GHz)
     - No fault found. An idle bank no longer sees the issue edge, at
       which it registers nothing, and sees every edge from B0 to B4. The
       plan's sections 9 and 13.2 state the rule of each part.
     - The grade's bench (all 12 runs) and its netlist runs, gatesim and
       the rtl check of the grade's sign-off (run 33)
     - closed
   * - DR-40
     - The recovered part gates each partition macro's clock with its
       ``ce`` (``grade_lp/sram_gate_rtl.patch``). The review worked
       starts 2 and 3 edges apart through B0 to B4, the memory test,
       scan shift and capture, reset and power-up, an idle partition,
       glitches on the gated clock, the enable's timing and hold at the
       macro pins. With ``test_mode`` at 1 and the chain flops behind
       ``ce`` at 0, the macro gets no edge, while the Interface
       Specification said that every clock gate is open in test mode.
     - low (recovered part)
     - No change of the RTL. The Interface Specification (Test Mode) and
       the plan (sections 5.3 and 14.3) state that the macro gates follow
       ``ce`` in every mode, since the macros are on no chain.
     - Shift mode timing and the bench in the recovered part's sign-off
     - closed
   * - DR-41
     - After the change a macro sees no edge without ``ce`` except at
       power-up, so its read data keep the last word. Before, the model
       made them unknown on the next edge, which exposed logic that reads
       them one edge late (a B2 register loading at s+4 instead of s+3
       for a lone start at s). Such a fault then passed the lone starts
       of every run (latency, random and seven others), and only runs
       with a write two edges earlier (workload, hazards, pwr_lost)
       still failed it.
     - low (recovered part)
     - No fix in the design. The sign-off draws of the recovered part
       and of the 256x256 derivative take testbench models of the macros
       (``tests/models``) that measure the clock period from their own
       edges and spoil the read data a quarter period after the first
       ungated edge that follows an access (unknown in the four-state
       simulator, inverted in the two-state one), as the wrappers'
       contract of one valid cycle allows.
     - ``make gated-macro-check`` for each part: a copy whose B3 decision
       takes the precise read data from the macros one edge late fails
       ``test=latency`` in both simulators, and the sources as given pass
       it. The sign-off benches of both parts pass with these models.
     - closed
   * - DR-42
     - Hold at the macro pins depends on where the gate joins the tree.
       On the input net of a leaf buffer (run 35) the gate's 50 ps into
       the macro's clock pin clocked the macros about 40 ps after the
       registers that launch their inputs, and 303 pins missed hold by up
       to 35.8 ps.
     - medium (recovered part)
     - The gate joins the tree one level above the leaves
       (``sram_clock_levels_up``, plan section 14.3).
     - Run 36: 3 pins under 0 ps before the last repair
     - closed
   * - DR-43
     - The derivative's window (plan section 15.7) bounds skew only. At
       the fast corner it lets a partition boundary register clock 87.2 ps
       after the clock pin, 18.3 ps before run 42's earliest (105.5 ps),
       and its shift row allows -21.0 ps. Outputs have a 0 ps minimum
       delay, so the partition pads nothing, and its clock-to-output arcs
       (162.0 ps at FF in run 42) get 18 to 21 ps shorter. A top result
       register (``u_result.g_bank[k].bits_q``) that run 42's repair left
       at about 5 ps of hold would end near -13 ps, on a top that cannot
       be repaired.
       At the slow corner the upper edge (214.4 ps) lies 20.3 ps after run
       42's latest register (194.1 ps), against top setup paths left at
       about 30 ps in the router. The plan also forbade an earlier tree
       than run 42's while the window's lower edges are earlier.
     - medium (derivative)
     - The partition is laid out with the recovered part's clock tree
       settings. Its views are checked by the top's sign-off with them
       (``iapetus_sf_wide``, every mode and corner, hold at the fast
       corner on the ``u_result`` boundary registers) and by the own flat
       timing and boundary checks. Plan section 15.7 states that the
       window bounds skew only and that the top's boundary slack decides.
     - The derivative's top sign-off (``iapetus_sf_wide``, run 45): slack
       54 of 54 items, setup +16.2 ps and hold +8.0 ps as in run 42; flat
       timing +18.7 ps and +7.3 ps in the functional mode
     - closed
   * - DR-44
     - At the slow corner the window's lower edge (174.5 ps) is 3.6 ps
       below run 42's earliest boundary register (178.1 ps). The
       partition's own report reads 18.9 ps (SS) and 2.4 ps (FF) above
       the flat means of the same layout, so the partition flow cannot
       check that margin. The 1,024 precise registers of B2 and B3 now
       stand in one column instead of two, so the tree is rebuilt, and one
       that comes out 2% faster leaves the window. This is found only by
       the flat check after the partition is signed off, and the plan
       named no lever.
     - medium (derivative, rework of the partition)
     - Plan section 15.7 takes the own boundary check on the flat
       derivative at both corners, run at every layout of the partition,
       as the measure. The lever is the partition tree's settings (where
       the macro gates join the tree with ``sram_clock_levels_up``, and
       the root buffer). No delay buffer is added inside the partition
       unless the check misses.
     - The own boundary check of the derivative (run 45): 23.0 ps at the
       slow corner and 19.1 ps at the fast corner, against run 42's 30.8
       and 22.4 ps; run 44 gave 27.9 and 22.3 ps
     - closed
   * - DR-45
     - At 10 precise ways the way field is 640 bits against 512-bit
       precise read and write data, and the bank has no guard. Yosys
       (``read_slang``) stops on the select
       ``precise_read[WAY_BITS-1:0]``, while Icarus Verilog elaborates it
       without a message, and
       16,027 of 20,000 accesses then returned unknowns with no merge or
       eviction. The plan said only that the parameter stays 8. The
       recovered part behaves the same.
     - low (derivative)
     - No change of the RTL. The parameter stays 8 and accepts 6 to 8
       ways, as in the recovered part. Plan section 15.2 states the range
       and that 9 or 10 ways of 64 bits do not fit two 256-bit words.
     - None (the testbench runs 8 ways)
     - documented
   * - DR-46
     - At 6 ways bits 384 to 511 (bits 128 to 255 of precise macro 1) hold
       no way but are tested. A stuck-at-1 cell at macro 1, word 3, bit
       130 gives ``bist_fail`` 001100, exactly as a stuck cell in live way
       4 does.
     - low (derivative)
     - No change of the RTL, since a failing cell is still a failing
       macro. The Interface Specification (Memory Test) states that with
       fewer than eight ways a fault in the unused upper bits of precise
       macro 1 sets bits 2 and 3 like a fault in ways 4 to 7.
     - None at 6 ways (the stuck-cell testbench runs 8 ways)
     - documented
   * - DR-47
     - A stuck cell in precise macro 1 of bank 2 sets ``bist_fail``
       001100 and ``BIST_FAIL`` 0x0006_0000. The port and register tables
       of the Interface Specification (one bit for each failing macro)
       read this as two failed macros, and its Memory Test section as one.
       ``BIST_CTRL.BANKS`` named 24 bank macros, where the derivative has
       16, and ``ID`` reads 0x5346_0100 in every part, so no register
       tells software which reading applies.
     - low (derivative)
     - The Interface Specification (sections 1.2 and 4.2) gives the bits
       by ways, and says that a failing 256x256 sets two bits and that
       ``BANKS`` covers 24 bank macros, or 16 in the derivative. Its Memory
       Test section states that ``ID`` is the same in every part, so
       software learns the part from the chip's own records.
     - ``make GRADE=wide test-bist-fault-wide`` (142 of 142 stuck cells
       found, ``BIST_FAIL`` 0x0006_0000 for precise macro 1 of bank 2)
     - closed
