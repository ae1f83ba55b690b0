Inlay-AHM interface
===================

This document specifies what is seen at the ports and in the registers of
``ahm_top``, cycle by cycle, fully enough to verify the block from. The
arithmetic behind the report fields and the lane schedule that sets their
timing are given in the specification (:doc:`specification`).

Conventions
-----------

Edge *n* is the *n*-th rising edge of ``clk`` counted from time zero, the first
edge being edge 1. A register "loads at edge *n*" and its new value is seen by
logic until edge *n* + 1. A handshake "at edge *n*" means that valid and ready
were both high just before edge *n*. The ``pclk`` domain is counted the same
way in its own edges. Where a ``pclk`` and a ``clk`` edge fall at the same
instant, the ``clk`` flop samples the value from before the ``pclk`` edge, and
the reverse.

``rnd(v, k)`` is ``floor((v + 2**(k-1)) / 2**k)`` for ``k`` of one or more and
``v`` itself for ``k = 0``. ``sat(v, N)`` clamps to the signed ``N``-bit range
and ``usat(v, N)`` to ``0 .. 2**N - 1``.

Ports
-----

Every port has a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - main clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - snapshot beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - snapshot beat accepted
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - four elements, element ``4b+k`` at ``[32k+31:32k]``, I in the low half
   * - ``s_axis_tuser``
     - in
     - 16
     - ``clk``
     - ``[5:0]`` subband, ``[15:6]`` symbol
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - marks beat 15
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - report beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - report beat accepted
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - report beat
   * - ``irq``
     - out
     - 1
     - ``clk``
     - fault interrupt, active high, level
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits ``[1:0]`` ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid while ``pready`` is high
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - access failed, valid while ``pready`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - 
     - scan chain outputs, 0 in the RTL

Snapshot ingress
----------------

A snapshot is 16 beats of one subband. Beat *b* carries elements ``4b`` to
``4b+3``. ``s_axis_tuser`` is read on beat 0 only. A well-formed snapshot has
``s_axis_tlast`` high on beat 15 and low on beats 0 to 14.

Snapshot ``subband`` goes to lane ``subband mod 8`` as local subband
``subband / 8``. Ascending subbands therefore spread over all lanes.

The ingress holds a two-entry buffer. ``s_axis_tready`` is high exactly when
the synchronised main reset is released and the buffer holds fewer than two
beats, both as seen before the edge. It never depends on ``s_axis_tvalid`` or
on the beat itself. The beat at the head of the buffer is handled at each edge
by the first rule that applies:

#. While a malformed snapshot is being discarded, the head is dropped. A head
   with ``tlast`` high ends the discard.
#. Beat 0 with ``tlast`` high is dropped and counted in ``DROPPED``. It has no
   effect on windows or credits.
#. Beat 0 whose symbol closes a window (see Windows) while the previous window
   is still open at the merge waits.
#. Beat 0 whose symbol closes a window otherwise issues a close token to every
   lane and stays at the head. The window state is updated at this edge.
#. Beat 0 waits while its lane has no credit. Otherwise it is forwarded, the
   lane's credit falls by one and the window state is updated.
#. Beat *b* of 1 to 14 with ``tlast`` low is forwarded.
#. Beat 15 with ``tlast`` high is forwarded and commits the snapshot
   (``SNAPSHOTS`` counts it).
#. Beat *b* of 1 to 14 with ``tlast`` high is dropped, the snapshot is
   abandoned, its credit is returned at once and ``DROPPED`` counts it.
#. Beat 15 with ``tlast`` low is dropped, the snapshot is abandoned, its credit
   is returned at once, ``DROPPED`` counts it and the ingress discards up to and
   including the next beat with ``tlast`` high.

A lane starts with four credits, one a ring slot. A credit is returned by the
lane when its ring slot is freed (see the lane schedule in the specification).
A credit returned at once is usable at the next edge. The check in rule 5 uses
the count as seen before the edge, so a credit that returns at the same edge
is not yet counted.

An abandoned snapshot leaves its beats in the lane's fill slot, which the next
beat 0 to that lane overwrites. The lane never processes an uncommitted slot.

Windows
-------

A health window covers ``WINDOW`` distinct symbols, taken in the order in which
they first appear on beat 0 (``CTRL[9:0]``, 0 meaning 1024). The ingress keeps
the last symbol seen and a count of symbol changes. The first beat 0 after reset
sets the last symbol and issues no close. A later beat 0 whose symbol differs
from the last one adds one to the count. When the count is ``WINDOW`` or more,
that beat closes the window: a close token goes to every lane ahead of the
snapshot, and the count restarts at zero. The symbol count and last symbol
change only at an edge where rule 4 or 5 acts.

Only one window may be open at the merge. A beat 0 that would close the next
window waits (rule 3) from the edge on which the close token was issued until
the edge after the one at which the merge takes in the last word of the eighth
health sweep of the window that token closed. It can issue its close token at
that edge.

Each lane answers every close token with exactly one health sweep of 64 words,
an empty window included. The merge takes in one sweep at a time. Once it has
all eight, it checks the 64 chains in order and reports (see Merge and
faults).

Report stream
-------------

``m_axis`` carries three kinds of beat, told apart by bits ``[63:62]``. The
stream has no ``tlast``. Every beat stands alone.

.. list-table:: Snapshot report (one per processed snapshot)
   :header-rows: 1

   * - bits
     - field
   * - ``[63:62]``
     - ``01``
   * - ``[61:56]``
     - subband (local subband x 8 + lane)
   * - ``[55:46]``
     - symbol
   * - ``[45]``
     - update: 1 when the snapshot adapted the weights
   * - ``[44:40]``
     - exponent of the gain denominator (``E``)
   * - ``[39:32]``
     - 0
   * - ``[31:0]``
     - residual energy, the sum over the 64 elements of ``res_i``

.. list-table:: Fault report (one per chain flagged in a window, ascending chain)
   :header-rows: 1

   * - bits
     - field
   * - ``[63:62]``
     - ``10``
   * - ``[61:52]``
     - window number
   * - ``[51:46]``
     - chain
   * - ``[45]``
     - dead
   * - ``[44]``
     - noisy
   * - ``[43:40]``
     - fault counter after the update
   * - ``[39:32]``
     - 0
   * - ``[31:0]``
     - residual sum of the chain over the window

.. list-table:: Window summary (one per window, after its fault reports)
   :header-rows: 1

   * - bits
     - field
   * - ``[63:62]``
     - ``11``
   * - ``[61:52]``
     - window number
   * - ``[51:45]``
     - chains flagged dead
   * - ``[44:38]``
     - chains flagged noisy
   * - ``[37:0]``
     - 0

The window number counts windows from zero after the main reset, modulo 1024.

Output path
-----------

Every buffer on the path is a first-in first-out queue with the same rules: at
an edge it takes an entry when offered and its count before the edge is below
its depth, and it gives its head when the head is valid and the taker accepts.
An entry taken at edge *n* can leave at edge *n* + 1 at the earliest.

.. list-table::
   :header-rows: 1

   * - queue
     - depth
     - fed by
   * - lane output (inside each lane)
     - 4
     - the lane's reports and health words
   * - lane input (top, one a lane)
     - 2
     - the lane output queue
   * - column (top, one a column)
     - 2
     - the column arbiter
   * - fault (merge)
     - 2
     - the merge
   * - report (top)
     - 2
     - the report arbiter; its head drives ``m_axis``

Column *c* (0 to 3) holds lanes *c* and *c* + 4. Its arbiter moves at most one
entry an edge from the two lane input queues to the column queue, round-robin:
the lane not granted last has priority, which after reset is lane *c*. Once it
grants a health word from a lane, it grants only that lane until that lane's
64th health word of the sweep has passed.

The report arbiter moves at most one entry an edge into the report queue, from
the heads of the four column queues that are snapshot reports and the head of
the fault queue, round-robin over the five in the order column 0 to 3, fault:
the first requester after the one granted last wins. After reset, column 0 has
priority.

The merge arbiter moves at most one health word an edge from a column head into
the merge while the merge is collecting. Once it takes the first word of a
sweep it takes only that column until the sweep's 64th word, and otherwise
picks round-robin over the four columns, starting from column 0 after reset. A
column whose head waits for one arbiter blocks the entries behind it.

``m_axis_tvalid`` is high while the report queue is not empty and
``m_axis_tdata`` is its head. A beat, once valid, stays valid and unchanged
until it is taken.

Merge and faults
----------------

The merge keeps, for each chain *i*, a residual sum and a leverage sum of 32
bits. Word *j* of a sweep holds ``{residual sum, leverage sum}`` of element *j*
of its lane, and the merge adds it to chain *j* with ``usat(., 32)``.

Chain 0 is checked at the edge after the one at which the merge takes in the
64th word of the eighth sweep, and chains 1 to 63 follow in order at one chain
an edge. ``dead`` is ``leverage sum < DEAD_THRESH`` and ``noisy`` is
``residual sum > NOISY_THRESH`` (unsigned). If either is set, the chain is
flagged. Its fault counter rises by one and saturates at 15, and a fault report
is put in the fault queue. The check of a flagged chain waits while the fault
queue is full. A chain that is neither dead nor noisy is checked without
waiting, and its counter returns to 0. If either is set and the new counter is
at least ``FAULT_LIMIT`` (with ``FAULT_LIMIT`` not 0), the chain's bit in
``FAULT_STATUS`` is set. The chain's bits in ``DEAD_FLAGS`` and ``NOISY_FLAGS``
take ``dead`` and ``noisy``. After chain 63 the window summary is put in the
fault queue. At that edge the sums are cleared, the window number rises by one
and the merge collects again.

``irq`` is a register that loads ``CTRL[16] & (FAULT_STATUS != 0)`` at every
edge.

Registers
---------

The registers are in the ``clk`` domain, 32 bits wide, at word addresses. A
read of a write-only or reserved bit gives 0. A write to a read-only register
is ignored without error. An address not listed gives ``pslverr`` and reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41484D01
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000010
     - ``[9:0]`` ``WINDOW``, ``[16]`` interrupt enable
   * - 0x008
     - ``BETA``
     - RW
     - 0x40A57EB8
     - ``[15:0]`` forgetting factor ``beta`` (scale 2^-15), ``[31:16]`` its
       inverse ``inv_beta`` (scale 2^-14)
   * - 0x00C
     - ``DEAD_THRESH``
     - RW
     - 0x00000000
     - dead threshold on the leverage sum
   * - 0x010
     - ``NOISY_THRESH``
     - RW
     - 0xFFFFFFFF
     - noisy threshold on the residual sum
   * - 0x014
     - ``FAULT_LIMIT``
     - RW
     - 0x00000002
     - ``[3:0]`` windows in a row that set a fault status bit
   * - 0x018
     - ``INIT``
     - WO
     - 
     - ``[5:0]`` subband, ``[8]`` initialise that subband, ``[9]`` initialise
       every subband
   * - 0x020
     - ``SNAPSHOTS``
     - RO
     - 0
     - snapshots committed, modulo 2^32
   * - 0x024
     - ``DROPPED``
     - RO
     - 0
     - malformed snapshots dropped, modulo 2^32
   * - 0x028
     - ``WINDOWS``
     - RO
     - 0
     - window number of the next window summary
   * - 0x040 + 4k
     - ``LANE_CFG[k]``
     - RW
     - 0x00000001
     - lane *k*: ``[0]`` ``adapt``, ``[12:8]`` ``floor`` (reserved in this
       revision: stored, wired to the lane, read by no logic)
   * - 0x080, 0x084
     - ``FAULT_STATUS0``, ``1``
     - W1C
     - 0
     - chains 0 to 31, 32 to 63
   * - 0x088, 0x08C
     - ``DEAD_FLAGS0``, ``1``
     - RO
     - 0
     - dead flags of the last checked window
   * - 0x090, 0x094
     - ``NOISY_FLAGS0``, ``1``
     - RO
     - 0
     - noisy flags of the last checked window
   * - 0x0C0 + 4k
     - ``FAULT_COUNT[k]``
     - RO
     - 0
     - bits ``[4n+3:4n]``: fault counter of chain 8k + n

A write to ``INIT`` with bit 8 set sends an initialisation request for
``subband`` to lane ``subband mod 8``. Bit 9 sends a request for every local
subband to every lane, and takes priority over bit 8.

APB bridge
----------

The APB3 slave is in the ``pclk`` domain and reaches the registers through a
four-phase request and acknowledge handshake. ``paddr``, ``pwrite`` and
``pwdata`` are captured in holding registers, which have no reset, at the
setup edge. Each handshake signal crosses through three flops in series
(reset to 0). The ``pclk`` side also sees the ``clk`` domain's synchronised
reset (1 while that domain is in reset) through three ``pclk`` flops.

At each ``pclk`` edge the ``pclk`` side acts on the values seen before the
edge:

.. list-table::
   :header-rows: 1

   * - state
     - condition
     - action
   * - idle
     - setup phase (``psel`` and not ``penable``), ``clk`` seen in reset
     - capture; ``pready`` register loads 1 with ``pslverr`` 1 and ``prdata``
       0; go to done
   * - idle
     - setup phase, otherwise
     - capture; request loads 1 if the acknowledge is seen low; go to wait
   * - wait
     - ``clk`` seen in reset
     - request loads 0; ``pready`` loads 1 with ``pslverr`` 1 and ``prdata``
       0; go to done
   * - wait
     - request high, acknowledge seen high
     - request loads 0; ``pready`` loads 1 with the captured ``pslverr`` and
       ``prdata``; go to done
   * - wait
     - request low, acknowledge seen low
     - request loads 1
   * - done
     - 
     - ``pready`` loads 0; go to idle

``pready`` is high for one ``pclk`` cycle, the last of the access phase.

At each ``clk`` edge the ``clk`` side performs the access when the third
request flop shows 1 and the acknowledge is 0: a written value is in force from
that edge, the read data and error are captured, and the acknowledge loads 1.
When the third request flop shows 0 the acknowledge loads 0. The read data and
error captured on the ``clk`` side are taken by the ``pclk`` side only while
the acknowledge is seen high, so they are stable when sampled.

When nothing else is pending an access completes about four ``pclk`` edges
after its setup edge. The exact count depends on the phase of the two clocks.

Resets
------

Both resets are asserted asynchronously and released through three-stage
synchronisers. Reset values are in the register table above.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 50 ns
     - the lanes, all queues, credits, windows, counters, fault state and
       configuration registers of the ``clk`` domain. The bridge's captured
       read data and error have no reset and keep their values.
   * - ``presetn``
     - 50 ns
     - the ``pclk`` side of the bridge

The minimum covers four ``pclk`` periods, so that the other domain's
synchroniser sees the reset, and three ``clk`` periods, so that the
synchroniser chain fills.

With ``rst_n`` low, ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
instant the pin falls. If ``rst_n`` rises between edge *k* - 1 and edge *k*,
the synchronised reset is released after edge *k* + 2, so the first handshake
can take place at edge *k* + 3. Every lane then initialises all its memories
before it processes a snapshot. Snapshots can be accepted and committed during
initialisation. Beats, reports and health words in flight at the reset are
lost. The ``pclk`` side is not affected: accesses completed before the reset
keep no effect in the ``clk`` domain, and accesses during it fail with
``pslverr``.

With ``presetn`` low, ``pready`` is low from the instant the pin falls. An
access whose request had reached the ``clk`` side is completed there in full.
One that had not is not performed. The ``clk`` domain runs on. An access set
up after the pin rises but while the synchroniser still holds the ``pclk``
side in reset waits in its access phase, and is taken up as a setup at the
first edge after the release.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - SRAM read and write of one address at one edge
     - never issued by the design; the simulation model flags it as an error
   * - APB write-one-to-clear and a merge set of one ``FAULT_STATUS`` bit at
       one edge
     - the bit is set
   * - APB read of ``FAULT_COUNT``, ``FLAGS`` or ``FAULT_STATUS`` while the
       merge checks chains
     - the value at the access edge, so it may show part of a window
   * - credit return and beat 0 of that lane at one edge
     - the beat waits one edge (count seen before the edge)
   * - lane report queue and health sweep
     - a sweep starts only between passes, so its 64 words follow every
       report of the snapshots ahead of the close token
   * - reports of two lanes of one column
     - round-robin, whole sweeps at a time
   * - column reports and merge fault reports at the report queue
     - round-robin over five requesters
   * - initialisation request and a snapshot of that subband in flight
     - a pass that has started finishes with the old state; the subband is
       then initialised before any later pass, and a queued snapshot of it is
       projected again
   * - close token and a pass in progress
     - the sweep follows the pass and every earlier snapshot
   * - two close tokens to one lane
     - cannot occur: the next close waits for the previous window (rule 3)
   * - APB access during a ``clk`` reset
     - completes at once with ``pslverr``, except that a read which the
       ``clk`` side performed before ``rst_n`` fell completes with its data
       and without ``pslverr`` when the ``pclk`` side sees the acknowledge
       before it sees the reset
   * - configuration write during a pass
     - ``adapt``, ``beta``, ``inv_beta`` and ``floor`` are sampled once for
       each snapshot, at the edge given in the specification, and kept with
       its gain
