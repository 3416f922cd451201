.. ----------------------------------------------------------------------
.. interface.rst  Ports, messages, registers and rules of IAPETUS-SF
.. ----------------------------------------------------------------------

=====================================
IAPETUS-SF Interface Specification
=====================================

IAPETUS-SF is the coarse-vector snoop filter of one home node. It tracks
which of 32 caching agents may hold each 64-byte line of the node's share
of memory, orders the requests to one line, sends the snoops that each
request needs and returns one completion for every request. This document
specifies everything that can be seen at the ports and registers of the
top level ``iapetus_sf`` and of the bank partition ``sf_bank``. A testbench
can be written from it alone.

1 Ports
=======

1.1 Top level
-------------

The ports of ``iapetus_sf`` are listed in the table below. Every mesh and
register port is synchronous to the clock named in the table.

================== ===== ====== ======= ==========================================
Port               Dir   Width  Clock   Function
================== ===== ====== ======= ==========================================
clk                in    1      clock   Functional clock, 1176 ps
rst_n              in    1      async   Reset of the clk domain, active low
hclk               in    1      clock   AHB-Lite fabric clock, 2500 ps
hresetn            in    1      async   Reset of the hclk domain, active low
req_valid          in    1      clk     Request channel message valid
req_data           in    96     clk     Request channel message
req_credit         out   2      clk     Credit return, bit 0 class 0, bit 1 class 1
req_link_active    out   1      clk     Link active, see section 2.2
snp_valid          out   1      clk     Snoop channel message valid
snp_data           out   64     clk     Snoop channel message
snp_credit         in    1      clk     Snoop channel credit return
cmp_valid          out   1      clk     Completion channel message valid
cmp_data           out   48     clk     Completion channel message
cmp_credit         in    1      clk     Completion channel credit return
ahb_hsel           in    1      hclk    AHB-Lite slave select
ahb_haddr          in    12     hclk    Byte address in the 4 KB register window
ahb_htrans         in    2      hclk    Transfer type
ahb_hwrite         in    1      hclk    Write
ahb_hsize          in    3      hclk    Transfer size, only 3'b010 is legal
ahb_hwdata         in    32     hclk    Write data
ahb_hready         in    1      hclk    Bus ready (HREADY)
ahb_hrdata         out   32     hclk    Read data
ahb_hreadyout      out   1      hclk    Slave ready (HREADYOUT)
ahb_hresp          out   1      hclk    Error response
pwr_sf_en          out   1      clk     Request for the VDD_SF rail
pwr_good           in    1      async   VDD_SF rail is up, from the regulator
scan_en            in    1      tester  Scan shift enable
test_mode          in    1      tester  Test mode, held at 1 during scan
scan_in            in    11     tester  Scan chain inputs
scan_out           out   11     tester  Scan chain outputs
================== ===== ====== ======= ==========================================

The scan chains are numbered as shown below. In the RTL the scan outputs
are tied low and the scan inputs are unread, since the chains are stitched
after the floorplan.

======== ==========================================
Chain    Registers
======== ==========================================
0, 1     Top level, clk domain
2        Top level, hclk domain
3, 4     Bank 0
5, 6     Bank 1
7, 8     Bank 2
9, 10    Bank 3
======== ==========================================

1.2 Bank partition
------------------

The ports of ``sf_bank`` are listed in the table below. All are registered
inside the partition, and the top registers them on its side too, so each
boundary path runs from one flop to another. The partition clock is the
top's ``clk`` after the bank's root clock gate.

================== ===== ====== ==========================================
Port               Dir   Width  Function
================== ===== ====== ==========================================
clk                in    1      Gated bank clock
rst_n              in    1      Bank reset, synchronous, active low
acc_valid          in    1      Start of an access
acc_op             in    3      Request opcode (0 to 4, section 2.3)
acc_agent          in    5      Requesting agent
acc_tag            in    24     Region tag, address bits [43:20]
acc_set            in    8      Set, address bits [19:12]
acc_line           in    4      Line in the region, address bits [9:6]
res_valid          out   1      Result valid
res_snoop_kind     out   1      0 shared snoop, 1 invalidating snoop
res_snoop_agents   out   32     Agents to snoop one by one for the line
res_snoop_groups   out   8      Groups to snoop for the line
res_merge          out   1      A region was merged into a coarse entry
res_evict_valid    out   1      A coarse entry was evicted
res_evict_tag      out   24     Region tag of the evicted coarse entry
res_evict_groups   out   8      Group bits of the evicted coarse entry
init_busy          out   1      The bank is clearing its sets
bist_start         in    1      Start the memory test, one-cycle pulse
bist_busy          out   1      Memory test running
bist_fail          out   6      Failing macros by ways, bits as in section 6
scan_en            in    1      Scan shift enable
scan_in            in    2      Scan chain inputs
scan_out           out   2      Scan chain outputs
================== ===== ====== ==========================================

An access is sampled at the rising edge where ``acc_valid`` is high (B0).
Its result is on the ``res_*`` outputs, with ``res_valid`` high for one
cycle, after the third edge that follows (B3). The bank never stalls. The
top must not start an access one or three edges after another start in the
same bank, must not start one while ``init_busy`` or ``bist_busy`` is high,
and must not have two accesses to one set in flight. The bank checks the
spacing rule with an assertion.

Every ``res_*`` output is zero while ``res_valid`` is low. After ``rst_n``
is released the bank clears all 256 sets, which takes 256
cycles with ``init_busy`` high, and it does the same at the end of every
memory test.

2 Mesh channels
===============

2.1 Request channel
-------------------

A message is sampled at each rising edge of ``clk`` where ``req_valid`` is
high. Its fields are given in the table below.

========= ========== ====================================================
Bits      Field      Meaning
========= ========== ====================================================
[95:93]   opcode     Message kind, table below
[92:88]   agent      Caching agent, 0 to 31 (ignored for I/O requests)
[87:76]   txn        Transaction number, returned in the completion
[75:69]   node       Requester's mesh node, returned in the completion
[68:64]   entry      Snoop response only: entry number from the snoop
[63:62]   reserved   Reserved, zero
[61:44]   user       Request tag, returned in the completion
[43:0]    addr       Physical address, bits [5:0] ignored
========= ========== ====================================================

The opcodes and their credit classes are listed below. Opcodes 6 and 7 are
class 0 and are completed at once with ``COMP_ERROR``, with no lookup.

====== ============ ===== ==================================================
Code   Name         Class Meaning
====== ============ ===== ==================================================
0      RD_SHARED    0     Caching read, the agent takes a shared copy
1      RD_UNIQUE    0     Caching read for ownership, the agent takes the only copy
2      EVICT        0     The agent has dropped its copy of the line
3      IO_READ      0     Non-caching read from an I/O agent
4      IO_WRITE     0     Non-caching write from an I/O agent
5      SNP_RESP     1     Response to one snoop, from one agent
====== ============ ===== ==================================================

RD_SHARED and RD_UNIQUE are the caching requests. Fields that a message
kind does not use are ignored.

2.2 Credits and link state
--------------------------

The mesh stop sends a class 0 message only while it holds a class 0
credit, and a class 1 message only while it holds a class 1 credit. Each
message uses one credit of its class. The filter returns a credit with a
one-cycle pulse on ``req_credit[0]`` or ``req_credit[1]``, and both wires
may pulse in one cycle. The credit totals are listed below.

========== ======= ==================================================
Class      Credits Returned
========== ======= ==================================================
0          32      When the tracker entry that held the request is freed
1          4       In the cycle after the response is consumed
========== ======= ==================================================

A response is consumed in the cycle after the edge that samples it, so its
class 1 credit pulse is high in the second cycle after that edge. A dropped
response returns its credit as any other.

``req_link_active`` tells the mesh stop whether the link is up. It is low
while the clk domain is in reset and rises within 8 cycles after
``rst_n`` is released. It falls when ``CTRL.LINK_EN`` is 0, the tracker is
empty and no class 0 message is sampled on that edge, and rises again when
``LINK_EN`` is set. The mesh stop acts on the link state that it registered
at the previous edge, so it may still send in the first cycle after the
fall. From the second cycle after the fall it sends nothing and discards
every credit it holds. After each rise the filter returns the 4 class 1
credits afresh and, while ``LINK_EN`` is 1, a class 0 credit for each free
tracker entry (all 32 after a rise that ``LINK_EN`` causes), one per cycle
on each wire, and the mesh stop returns its snoop and completion credits.

A message is accepted only if ``req_link_active`` was high in one of the
two cycles before the edge that samples it. A class 0 message sampled on
the falling edge holds the link up, as an entry of the tracker does. One
sampled on the edge after the fall raises the link again on the next edge,
and the link stays up until that request has completed and the tracker is
empty again, with ``LINK_EN`` still 0. A message that arrives later, a
class 0 message with no free tracker entry, and a snoop response that no
entry is waiting for are dropped and set ``ERR_STATUS.PROTOCOL``. Class 0
credits are withheld while ``LINK_EN`` is 0, and while the tracker is in
reset.

2.3 Snoop channel
-----------------

The filter sends a snoop only while it holds a snoop credit. Each pulse on
``snp_credit`` returns one. The count starts at zero whenever
``req_link_active`` is low, and the mesh stop returns at most 15. The
fields are given in the table below.

========= ========== ====================================================
Bits      Field      Meaning
========= ========== ====================================================
[63:62]   kind       0 SNP_SHARED, 1 SNP_INVALID, 2 SNP_REGION
[61]      group      0 one agent, 1 a group of four agents
[60:56]   target     Agent number, or group number in bits [58:56]
[55:51]   entry      Tracker entry, to be returned in the response
[50:44]   reserved   Zero
[43:0]    addr       Line address (bits [5:0] zero) or region address
                     (bits [9:0] zero) for SNP_REGION
========= ========== ====================================================

Group g holds agents 4g to 4g+3, and bits [60:59] are zero in a group
snoop. ``SNP_SHARED`` asks the agent to keep at most a shared copy and
write back dirty data. ``SNP_INVALID`` asks it to
drop the line, and ``SNP_REGION`` to drop every line of the 1 KB region.
Every agent that a snoop addresses, alone or in a group, returns exactly one
``SNP_RESP`` with the snoop's entry number, whether it held the line or not.
A group snoop therefore brings four responses.

2.4 Completion channel
----------------------

The filter sends a completion only while it holds a completion credit,
counted as for snoops from ``cmp_credit``. There is exactly one completion
for every accepted class 0 message, also for one accepted on the edge after
the link fell (section 2.2). The fields are given in the table
below.

========= ========== ====================================================
Bits      Field      Meaning
========= ========== ====================================================
[47:45]   kind       0 COMP_SHARED, 1 COMP_UNIQUE, 2 COMP_ACK, 3 COMP_ERROR
[44:40]   agent      Agent field of the request
[39:28]   txn        Transaction number of the request
[27:21]   node       Node field of the request
[20:3]    user       User field of the request
[2:0]     opcode     Opcode of the request
========= ========== ====================================================

RD_SHARED completes with COMP_SHARED, RD_UNIQUE with COMP_UNIQUE, EVICT,
IO_READ and IO_WRITE with COMP_ACK, and opcodes 6 and 7 with COMP_ERROR.

3 Filter operation
==================

3.1 Tracking state
------------------

The filter's state for a line is one of those below. Address bits [11:10]
select the bank and bits [19:12] the set, so all 16 lines of a 1 KB region
lie in one set. A region is tracked either precisely or coarsely, never
both.

=========== ============================================================
State       Meaning
=========== ============================================================
Miss        The line is in no precise way and its region in no coarse way
Shared(V)   A precise way holds the line with sharer set V
Unique(o)   A precise way holds the line, owned by agent o alone
Coarse(G)   The region is in a coarse way with group set G
=========== ============================================================

A set has eight precise ways and two coarse ways. A precise way holds a
28-bit line tag (address bits [43:20] and [9:6]), a 32-bit sharer vector,
a 2-bit state and a 2-bit age. A coarse way holds a 24-bit region tag,
8 group bits, a valid bit and an age bit.

3.2 Outcome of a lookup
-----------------------

The table below gives, for each request from agent ``a`` to line ``L``, the
snoops sent, the new state and the completion. The completion leaves only
after every response to the request's snoops has arrived. A snoop to a group
set ``G`` means one group snoop for ``L`` to each group in ``G``, the
requester's own group included. ``V - a`` is the set ``V`` without ``a``.

============ =============== ================================ ============== ============
Request      State           Snoops                           New state      Completion
============ =============== ================================ ============== ============
RD_SHARED    Miss            none                             Shared({a})    COMP_SHARED
RD_SHARED    Shared(V)       none                             Shared(V+a)    COMP_SHARED
RD_SHARED    Unique(o), o/=a SNP_SHARED to o                  Shared({o,a})  COMP_SHARED
RD_SHARED    Unique(a)       none                             Shared({a})    COMP_SHARED
RD_SHARED    Coarse(G)       SNP_SHARED to G                  Coarse(G+g(a)) COMP_SHARED
RD_UNIQUE    Miss            none                             Unique(a)      COMP_UNIQUE
RD_UNIQUE    Shared(V)       SNP_INVALID to each of V - a     Unique(a)      COMP_UNIQUE
RD_UNIQUE    Unique(o)       SNP_INVALID to o if o /= a       Unique(a)      COMP_UNIQUE
RD_UNIQUE    Coarse(G)       SNP_INVALID to G                 Coarse(G+g(a)) COMP_UNIQUE
EVICT        Shared(V)       none                             Shared(V - a)  COMP_ACK
EVICT        Unique(a)       none                             Miss           COMP_ACK
EVICT        other           none                             unchanged      COMP_ACK
IO_READ      Unique(o)       SNP_SHARED to o                  Shared({o})    COMP_ACK
IO_READ      Coarse(G)       SNP_SHARED to G                  unchanged      COMP_ACK
IO_READ      Miss, Shared    none                             unchanged      COMP_ACK
IO_WRITE     Shared(V)       SNP_INVALID to each of V         Miss           COMP_ACK
IO_WRITE     Unique(o)       SNP_INVALID to o                 Miss           COMP_ACK
IO_WRITE     Coarse(G)       SNP_INVALID to G                 unchanged      COMP_ACK
IO_WRITE     Miss            none                             unchanged      COMP_ACK
============ =============== ================================ ============== ============

A precise way whose sharer set becomes empty is freed. ``g(a)`` is the group
of agent ``a``, which is ``a`` divided by 4.

3.3 Allocation, merge and coarse eviction
-----------------------------------------

A caching request that misses takes the lowest free precise way of its set.
The new way gets age 0 and every other valid way's age goes up by one,
saturating at 3. Ages change only when a way is allocated. The oldest way
is the one with the highest age, the lowest way number breaking ties.

When the set has no free way, the bank merges one region in the same access.
The region merged is that of the oldest way among the ways of other regions,
or the request's own region when all ways belong to it. Every precise way of
that region is freed, and its sharer vectors are ORed into group bits, where
group ``g`` is set if any of agents ``4g`` to ``4g+3`` is set. A merged
request region also gets the requester's group, and the request then
completes as for a miss, because no agent held its line.

The merged region is written to the lowest free coarse way with age 0, and
the other coarse way's age is set to 1. When both coarse ways are valid, the
one with age 1 is evicted first. Its region tag and groups return with the
result (``res_evict_*``), and the request's entry sends one ``SNP_REGION``
to each of those groups. The request completes only after all responses to
its region snoops have arrived.

3.4 Order
---------

A class 0 request waits in its tracker entry, without blocking the requests
behind it, while any of the rules below holds. Requests that no rule holds
back are performed in any order, so the completions of requests to
different lines leave in any order. Opcodes 6 and 7 take no part in these
rules.

1. Another entry with the same line address was accepted earlier.
2. Another entry is invalidating the request's region. An entry that
   evicts a coarse entry blocks that region from the cycle after its result
   is registered until its last region response arrives, whatever the age
   of the blocked request. The bank set stays busy until that blocking is in
   place.
3. An access to the same bank set is in flight between its issue and its
   result, whatever its age.

Requests to one line are therefore looked up, snooped and completed in the
order they were accepted. A region snoop leaves only after every entry of
that region whose result has returned has sent its completion. A line snoop
never leaves before the completion of an earlier request to that line. The
mesh stop keeps the snoops and completions of this node to one agent in the
order they leave.

A snoop response may arrive in any cycle after its snoop has left, and
responses to one entry may arrive in any order. Requests and responses
share the request channel, and responses are always consumed, so a waiting
request never blocks a response.

3.5 Latency and throughput
--------------------------

A request sampled at edge 0 with no other traffic has its first snoop or
completion on the channel in the cycle that edge 8 starts, on either clock
parity, provided the channel holds a credit. The bound is 9 cycles. The
filter accepts one message per cycle and starts at most one bank access per
cycle over all banks, with at most one start every two cycles in each bank.
Interleaved traffic sustains at least 0.9 lookups per cycle.

Bank starts are granted round robin over the 32 tracker entries. A class 0
request sampled on an edge takes the lowest entry that is free after that
edge, and the entry of a completion registered on that same edge is
already free. Its snoops carry that entry number. An entry is eligible in
a cycle when it waits for its lookup, no rule of section 3.4 holds it
back, and its bank is neither clearing its sets nor testing its macros nor
started one or three edges earlier. In each cycle in which starts are
allowed, the filter starts the eligible entry with the lowest number at or
above the search start or, if there is none, the eligible entry with the
lowest number. The search start moves to the entry above the one started.
A start never moves the search past a waiting entry that is held back only
by its own bank, so the search start stops at the first such entry that
the start passed in search order. On the edge after a start to its own
bank set, an entry counts as held back by its bank alone, because the rule
of section 3.4 on accesses in flight applies to it from the next edge on,
and the bank's own spacing covers that first edge. After a reset of the
clk domain the search begins at entry 0. Starts are held back for every
entry outside ON (section 5), during a memory test, while the snoop engine
has no room for another result, and for one cycle when a completion has
been kept from the attribute macros on three edges and each of the last
five cycles started an access.

While an entry waits for its lookup and no rule of section 3.4 holds it
back, at most 95 starts of other entries are made before it is started, or
63 if no start is held back meanwhile. Each such start either moves the
search start towards the entry, at most 31 times, or is made while the
search start stays at an entry held back only by its own bank, at most
twice at each of the at most 32 positions from the search start up to the
entry's own, and at most once if no start is held back.

4 Registers
===========

4.1 Access rules
----------------

The registers are 32 bits wide at word addresses in a 4 KB window. Every
access must be a word (``ahb_hsize`` 3'b010). Other sizes and unmapped
addresses get a two-cycle error response. Registers other than ``ID`` live
in the clk domain and are reached by a handshake, so an access to them
takes wait states. While the clk domain is in reset, an access to them gets
an error response. Reserved bits read as zero and ignore writes. Writes to RO
registers are ignored, and WO registers read as zero, both with an OKAY
response.

4.2 Register map
----------------

The registers are listed in the table below.

======= ============= ====== ==============================================
Offset  Name          Access Function
======= ============= ====== ==============================================
0x000   ID            RO     0x5346_0100
0x004   CTRL          RW     Link enable
0x008   STATUS        RO     Link and tracker state
0x00C   PWR_CMD       WO     Power commands
0x010   PWR_STATUS    RO     Power state
0x014   PWR_OFF_TIME  RW     Minimum rail-off time in clk cycles
0x018   ERR_STATUS    RW1C   Error bits
0x01C   ERR_INFO      RO     First protocol error
0x020   BIST_CTRL     WO     Memory test start
0x024   BIST_STATUS   RO     Memory test state
0x028   BIST_FAIL     RO     Failing macros
0x030   LOOKUPS       RO     Bank accesses performed
0x034   MERGES        RO     Regions merged
0x038   EVICTIONS     RO     Coarse entries evicted
======= ============= ====== ==============================================

The fields are given in the table below, with their reset values.

============= ======= ============== ===== ==================================
Register      Bits    Field          Reset Meaning
============= ======= ============== ===== ==================================
CTRL          [0]     LINK_EN        1     Link enabled
STATUS        [0]     LINK_ACTIVE    0     ``req_link_active``
STATUS        [1]     TRACKER_EMPTY  1     No tracker entry in use
STATUS        [2]     BANKS_IDLE     1     No bank access in flight
STATUS        [3]     QUIESCED       0     Link low for 2 cycles, tracker empty, banks idle
PWR_CMD       [0]     ARM            none  Arm banks-off entry
PWR_CMD       [1]     OFF            none  Start banks-off entry
PWR_CMD       [2]     WAKE           none  Start wake from banks off
PWR_STATUS    [2:0]   STATE          5     Power state, table in section 5
PWR_STATUS    [3]     ARMED          0     ARM has been seen and not cleared
PWR_STATUS    [4]     PWR_GOOD       input Synchronized ``pwr_good``
PWR_OFF_TIME  [15:0]  CYCLES         256   Minimum time with the rail off
ERR_STATUS    [0]     PWR_LOST       0     ``pwr_good`` fell with the banks powered
ERR_STATUS    [1]     PROTOCOL       0     A message was dropped
ERR_STATUS    [2]     ABORT          0     A banks-off entry was aborted
ERR_INFO      [2:0]   OPCODE         0     Opcode of the first dropped message
ERR_INFO      [7:3]   AGENT          0     Agent field of that message
ERR_INFO      [9:8]   CAUSE          0     1 link down, 2 no entry, 3 unexpected response
BIST_CTRL     [0]     TOP            none  Test the three top macros
BIST_CTRL     [1]     BANKS          none  Test every bank macro (24, or 16 in the 256x256 derivative)
BIST_STATUS   [0]     BUSY           0     Test running
BIST_STATUS   [1]     DONE           0     A test has finished since reset
BIST_STATUS   [2]     FAIL           0     The last test found a fault
BIST_FAIL     [26:0]  MACRO          0     Failing macros, bits as given below
============= ======= ============== ===== ==================================

``ERR_INFO`` holds the first dropped message after ``ERR_STATUS.PROTOCOL``
was last cleared. An event in the cycle in which its ``ERR_STATUS`` bit is
cleared sets the bit again, and for a dropped message ``ERR_INFO`` then
holds that message. The counters count from zero after reset and wrap. The
bits of ``BIST_FAIL`` are 0 and 1 for the attribute macros, 2 for the snoop
queue, and ``3 + 6k + m`` for bit ``m`` of the ``bist_fail`` output of bank
``k``. Bits 0 to 3 of a bank report the precise macros by ways and bits 4
and 5 the coarse macros, as section 6 gives. A failing 256x128 sets the one
bit of its two ways, and a failing 256x256 of the derivative sets the two
bits of its four ways.

``LOOKUPS`` counts the bank accesses that a bank performs: an access counts
when the bank registers it at its input (stage B0), on the edge after the
top starts it. Steering starts an access only in ON (section 3.5), so the
count depends on isolation as follows.

1. Edge at which isolation rises. After a loss of the rail (section 5.4)
   isolation and the bank reset are asserted on the edge at which the state
   becomes FAILED. An access started on that same edge is not registered by
   its bank, which is in reset on the next edge, and it is not counted. An
   access started on the edge before is registered on that edge and counted,
   although its result is discarded. On the way to banks off, starts stop
   on entry to STOPPING, so no access is started on the edge at which
   isolation rises.
2. Edge at which isolation falls. Starts resume only on the edge after the
   state has become ON, which is at or after the edge at which isolation
   falls, so every access started then is counted.
3. While the banks are off or isolated (OFF_WAIT, OFF, WAKE_WAIT,
   WAKE_CLEAR, FAILED) no access is started and nothing is counted.

At the ports: the synchronized ``pwr_good`` becomes FAILED on the third clk
edge that samples the pin low (section 5.4), and an uncontended class 0
request sampled at edge 0 is started at edge 2 (section 3.5, the pipeline
of the IAPETUS-SF Implementation Plan, section Pipeline). If ``pwr_good`` is first
sampled low at edge 1 or later, the access is started and counted. If it is
first sampled low at edge 0, the access is started on the edge at which the
state becomes FAILED and is not counted. If it is first sampled low at edge
-1 or earlier, the access is not started. The request is held without a
completion unless ``pwr_good`` is first sampled low at edge 6 or later, when
its result is used (section 5.4).

5 Power sequence
================

5.1 States
----------

The power sequencer runs in the clk domain. Its states, as read in
``PWR_STATUS.STATE``, are listed below.

====== ============ ============================================================
Code   State        Meaning
====== ============ ============================================================
0      ON           Banks powered, clocked and clear of isolation
1      STOPPING     No new bank issues, waiting for accesses in flight
2      OFF_WAIT     Isolated, clocks stopped, reset held, ``pwr_sf_en`` low
3      OFF          Banks off
4      WAKE_WAIT    ``pwr_sf_en`` high, waiting for ``pwr_good`` to rise
5      WAKE_CLEAR   Bank clocks running, reset released, sets being cleared
6      FAILED       ``pwr_good`` was lost with the banks powered
====== ============ ============================================================

5.2 Banks off
-------------

Software clears the caches, writes ``PWR_CMD.ARM``, polls until
``PWR_STATUS.ARMED`` is 1, checks that every cache is still flushed and
idle, and writes ``PWR_CMD.OFF``. ARM acts only in ON. A write that holds
OFF while ``ARMED`` is 0 gets an error response, and none of its bits acts.
The sequence then runs as follows.

1. STOPPING. No new bank access is started. The state moves on when no
   access is in flight.
2. Isolation is asserted, the bank clocks are stopped and the bank reset is
   asserted. ``pwr_sf_en`` falls one cycle later (OFF_WAIT).
3. The state becomes OFF once the synchronized ``pwr_good`` has been seen
   low and ``PWR_OFF_TIME`` cycles have passed since ``pwr_sf_en`` fell.
   A write of ``PWR_OFF_TIME`` acts at once, in OFF_WAIT too.

A caching request accepted while ``ARMED`` is 1, or in STOPPING, clears
``ARMED``, sets ``ERR_STATUS.ABORT`` and returns the sequencer to ON.
``ARMED`` is also cleared when the sequence reaches OFF_WAIT. An OFF write
that reaches the sequencer on the edge at which such a request aborts the
entry gets an OKAY response and has no effect, because the abort clears
``ARMED`` first. Software then finds ``ABORT`` set and the state in ON.

In OFF_WAIT and OFF, IO_READ, IO_WRITE and EVICT complete with COMP_ACK and
no snoop, and so do such requests that were waiting for a bank when
isolation was asserted. A caching request waits in its entry.

An EVICT needs no lookup here and never starts wake. Every cache was flushed
before OFF and the banks are empty after wake, so a lookup could only find
the line in Miss and leave it unchanged (section 3.2), which is the outcome
that the evict gets without one. Waking the banks for it would only cost a
rail cycle. An evict that waits behind an earlier request to its line
(section 3.4, rule 1) completes in the same way when that request has
completed, unless wake has started by then, in which case it waits for the
banks and is looked up.

5.3 Wake
--------

Wake starts in OFF when a caching request is waiting, which is a level and
not an event, or when ``PWR_CMD.WAKE`` is written. A WAKE write in any
other state than OFF is ignored. A caching request that waits in OFF_WAIT
starts wake as soon as OFF is reached.

1. WAKE_WAIT. ``pwr_sf_en`` rises and the sequencer waits until the
   synchronized ``pwr_good`` rises from low.
2. The bank clocks start with the bank reset held for 4 cycles, and the
   reset is then released (WAKE_CLEAR).
3. The banks clear all 256 sets. Isolation is then released, bank issues
   resume and the state becomes ON.

The filter is empty after every wake and after every reset of the clk
domain. After a reset the state starts in WAKE_CLEAR, with ``pwr_sf_en``
high, and passes to WAKE_WAIT while ``pwr_good`` is low. Steps 2 and 3
then run as in a wake.

5.4 Loss of the rail
--------------------

If the synchronized ``pwr_good`` falls in ON, STOPPING or WAKE_CLEAR,
isolation is asserted, ``ERR_STATUS.PWR_LOST`` is set and the state becomes
FAILED. No bank access is started and results in flight are
discarded. Every class 0 request that has not received its lookup result
is held without a completion until the clk domain is reset, since the caches
were not flushed and the filter contents are lost. Requests whose results
had already returned complete normally. ``pwr_sf_en`` stays high.

The synchronized ``pwr_good`` lags the pin by two clk edges, so the state
becomes FAILED on the third clk edge that samples ``pwr_good`` low. On that
edge isolation is asserted, the bank clocks stop and the bank reset is
asserted. A bank result that the top registered before that edge is used,
and one registered on that edge or later is discarded.

The sequencer acts on a request one edge after its acceptance, and on the
synchronized ``pwr_good`` one edge after it falls, which happens at the
second clk edge that samples the pin low. A loss therefore takes precedence
over a caching request accepted on that edge or later, in STOPPING as in
ON with ``ARMED`` at 1, so ``ERR_STATUS.ABORT`` is not set and the sequence
does not return to ON. A caching request accepted one edge earlier aborts
the entry first (section 5.2), and the loss then finds the sequencer in ON,
so both ``ABORT`` and ``PWR_LOST`` are set. The accesses started before STOPPING whose results had not
returned are discarded and their requests held. Requests that were waiting
for a bank are held as well, I/O requests and evicts included, because they
complete without a lookup only in OFF_WAIT and OFF. Software that polls
``PWR_STATUS`` after its OFF write reads state 6 instead of 3, with
``ARMED`` at 0, and finds ``ERR_STATUS.PWR_LOST`` set. In FAILED a write of
``PWR_CMD.OFF`` gets an error response, and ARM and WAKE are accepted
without effect. Only a reset of the clk domain leaves FAILED, after which
the wake steps run as after any reset.

6 Memory test
=============

A write of ``BIST_CTRL`` with ``TOP`` or ``BANKS`` set starts a March C-
test of the selected macros. It is accepted only while ``STATUS.QUIESCED``
is 1, the state is ON and ``BIST_STATUS.BUSY`` is 0. Otherwise the write
gets an error response and nothing starts. A write with neither bit set
does nothing and gets an OKAY response. Software clears ``CTRL.LINK_EN``,
polls ``STATUS.QUIESCED``, starts the test, polls ``BIST_STATUS.BUSY``
until it is 0, reads the result and sets ``LINK_EN`` again. ``QUIESCED``
rises only after every accepted request has completed and the link has
been low for two cycles, so no request can still arrive once it is 1. A
bank test destroys the filter contents, so the caches must be flushed
first, as for banks off. It ends with the clearing of all sets, and
``BUSY`` falls about 2,830 cycles after the write that starts a bank test
(2,560 cycles of march and 256 of clearing). The banks test their macros
in parallel.

The 256x256 derivative (``sf_bank_wide`` and ``iapetus_sf_wide``) holds
the precise ways of a bank in two 256x256 macros, ways 0 to 3 in macro 0
and ways 4 to 7 in macro 1. A ``BANKS`` test there covers every cell of
its 16 bank macros and takes as long as in the other parts. The
partition's ``bist_fail`` keeps its six bits and ``BIST_FAIL`` its 27,
and each bit reports the macro that holds its ways, as listed in the
table below for bank ``k``.

============= ============= ============================= ============================
``bist_fail`` ``BIST_FAIL`` Other parts                   256x256 derivative
============= ============= ============================= ============================
0             ``3 + 6k``    Precise macro 0, ways 0 and 1 Precise macro 0, ways 0 to 3
1             ``4 + 6k``    Precise macro 1, ways 2 and 3 Precise macro 0, ways 0 to 3
2             ``5 + 6k``    Precise macro 2, ways 4 and 5 Precise macro 1, ways 4 to 7
3             ``6 + 6k``    Precise macro 3, ways 6 and 7 Precise macro 1, ways 4 to 7
4             ``7 + 6k``    Coarse macro 0                Coarse macro 0
5             ``8 + 6k``    Coarse macro 1                Coarse macro 1
============= ============= ============================= ============================

In the derivative bits 1 and 3 of a bank always equal bits 0 and 2, so a
fault in a precise macro sets both of its bits. With fewer than eight ways
a fault in the unused upper bits of precise macro 1 sets bits 2 and 3, as
a fault in ways 4 to 7 does.

``ID`` reads 0x5346_0100 in every part, the derivative included, so no
register tells software which column of the table applies. Software must
learn the part from the chip's own records.

7 Resets
========

Each clock domain can be reset alone. The effect of each reset is given in
the table below.

============ ===============================================================
Reset        Effect
============ ===============================================================
rst_n        The tracker, snoop queue, credits, counters and clk-domain
             registers return to their reset values, and all requests in
             flight are lost. ``req_link_active`` is low and no message is
             accepted or sent. The bank reset and isolation are asserted.
             The bank reset follows ``rst_n`` from the first clk edge at
             which it is low, whatever state the block started in. After
             release the wake steps run, the link rises and the
             credits are returned. AHB accesses to clk-domain registers
             get an error response meanwhile. The hclk domain runs on.
hresetn      The AHB slave returns to idle with ``ahb_hreadyout`` high. An
             access in progress is abandoned, and a write that had already
             crossed to the clk domain takes effect. The clk domain keeps its
             configuration and its traffic runs on.
============ ===============================================================

Both resets are synchronized inside the block. The clk domain enters reset
on the third clk edge that samples ``rst_n`` low. Messages sampled on the
first two such edges are accepted and then lost, and the outputs may still
change after them. ``rst_n`` must stay low for at least four clk cycles, so
that the synchronized reset holds the partitions in reset before ``rst_n``
rises. A shorter pulse can release the partitions from the port, and one
shorter than a clk period can reset some partition flops while the clk
domain misses it.

``hresetn`` is sampled at the rising edges of ``hclk``, and a pulse is
recognized when it is low at one of them. A one-cycle pulse driven from
``hclk`` is therefore the
shortest that is recognized, and an asynchronous pulse must last two hclk
periods to be certain of it. The reset reaches the AHB slave two hclk edges
after the first edge that samples ``hresetn`` low, and the hclk domain
leaves reset two hclk cycles after ``hresetn`` is released. A transfer that
starts in between is not performed, and it completes without wait states
with an OKAY response and zero read data. A transfer that starts in the two
cycles before the reset reaches the slave is accepted as usual, and it is
abandoned when the reset arrives, as given in the table above. The clk
domain leaves reset for the mesh channels two clk cycles after ``rst_n`` is
released. For AHB accesses it leaves reset within 16 clk cycles, counted
from the first clk edge that samples ``rst_n`` high, while the hclk period
is below three clk periods, because a request that was caught in the
crossing by the reset must first drain. An
access in the first cycle after its domain leaves reset is handled
normally.

A one-cycle pulse of ``hresetn`` sampled at edge R0 holds the slave in
reset at edge R2 alone, and the hclk domain leaves reset at edge R3. The
transfer in the first cycle after the pulse is sampled at edge R1, and its
outcome is listed below.

============================== ===============================================
Transfer sampled at R1         Outcome
============================== ===============================================
``ID``                         Completes at R2 without wait states, as usual
Register in the clk domain     One wait state, then OKAY with zero read data
                               at R3. The access crosses to the clk domain at
                               R2, so a write takes effect, unless the clk
                               domain is in reset or an earlier access is
                               still in the crossing.
Unmapped address or bad size   ``ahb_hresp`` high with ``ahb_hreadyout`` low
                               for one cycle, then OKAY at R3
============================== ===============================================

A transfer sampled at R3 or later is handled normally. If it goes to a
clk-domain register, it takes wait states until the clk domain has answered
any access that crossed before the reset.

8 Test mode
===========

With ``test_mode`` at 1, every clock gate is open, ``pwr_sf_en`` is forced
high and the isolation clamps are forced open, so that shifting the
sequencer's registers neither drops the rail nor blocks the bank chains.
``scan_en`` at 1 shifts every chain by one bit per clock edge.

In release 1.3's recovered part, each partition macro also has a clock
gate of its own, which passes an edge only where the macro is accessed.
These gates follow the macro's chip enable in every mode, test mode
included, because the macros are on no chain and the memory test reaches
them through the same enable.
