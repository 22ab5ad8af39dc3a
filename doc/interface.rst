=====================================
kosciuszko-rop interlock interface
=====================================

The interlock takes fragments from the rasterizer on its west edge and wakes each fragment on its
east edge once no older fragment that is waiting or inside its critical section covers any of its
samples. The shader cluster releases fragments on the east edge, and software reaches a small
register block over AHB-Lite on the south edge. This document gives what you see at the ports and
registers of ``rop_top`` and ``rop_slice``. It states the outcome wherever requests meet on one
address or resource, or that the order is free. Every cycle count is in ``clk`` cycles at the
ports unless it names ``hclk``. A port whose clock is given as shift is used in shift mode, with
both clocks at 100 MHz and ``scan_en`` high.

Ports of rop_top
----------------

.. csv-table::
   :header: Name,Dir,Width,Clock,Meaning
   :widths: 18 7 7 10 58

   ``clk``,in,1,,"Core clock, 850 MHz"
   ``rst_n``,in,1,async,"Core reset, active low, at least 2 ``clk`` cycles low"
   ``hclk``,in,1,,"AHB clock, 400 MHz, asynchronous to ``clk``"
   ``hresetn``,in,1,``hclk``,"AHB reset, active low, at least one rising ``hclk`` edge low, asserted asynchronously and released synchronously with ``hclk``"
   ``frag_valid``,in,8,``clk``,Lane valid
   ``frag_data``,in,320,``clk``,"Lane n in bits 40n+39 to 40n, laid out as below"
   ``frag_ready``,out,8,``clk``,"All bits equal, driven from a register"
   ``rel_valid``,in,8,``clk``,"Release lane valid, no ready"
   ``rel_id``,in,80,``clk``,"Lane n in bits 10n+9 to 10n, the fragment ID"
   ``wake_valid``,out,8,``clk``,Lane n carries the grants of slice n
   ``wake_id``,out,80,``clk``,"Lane n in bits 10n+9 to 10n, {index, n[2:0]}"
   ``ahb_hsel``,in,1,``hclk``,Slave select
   ``ahb_haddr``,in,12,``hclk``,"Byte address, bits 11 to 2 decoded"
   ``ahb_htrans``,in,2,``hclk``,"NONSEQ and SEQ start a transfer, IDLE and BUSY do not"
   ``ahb_hwrite``,in,1,``hclk``,Write when high
   ``ahb_hsize``,in,3,``hclk``,"Not decoded, every access is treated as 32-bit"
   ``ahb_hwdata``,in,32,``hclk``,"Write data, in the data phase"
   ``ahb_hready``,in,1,``hclk``,HREADY from the interconnect
   ``ahb_hrdata``,out,32,``hclk``,"Read data, in the data phase"
   ``ahb_hreadyout``,out,1,``hclk``,Always 1 (zero wait states)
   ``ahb_hresp``,out,1,``hclk``,Always 0 (OKAY)
   ``scan_en``,in,1,shift,"Shift enable and clock-gate test enable, low in functional mode"
   ``scan_in``,in,35,shift,"Bit 4n+k is chain k of slice n, bits 32 and 33 the top ``clk`` chains, bit 34 the top ``hclk`` chain"
   ``scan_out``,out,35,shift,Numbered as ``scan_in``

.. csv-table:: Fragment lane layout
   :header: Bits,Field,Meaning
   :widths: 20 20 60

   9 to 0,``id``,"Fragment ID. Bits 2 to 0 name the slice, bits 9 to 3 the index inside it."
   14 to 10,``tile``,"Tile slot, 0 to 31"
   19 to 15,``x``,Pixel column inside the 32x32 tile
   24 to 20,``y``,Pixel row inside the tile
   32 to 25,``cov``,"Coverage, bit k for sample k"
   39 to 33,reserved,Not read

Ports of rop_slice
------------------

The parameter ``WQ_DEPTH`` (default 32, allowed 32 to 48) sets the wait-queue depth. The default
was set from the first synthesis, as the specification explains in section Size. The top uses the
default, and its credit count for each slice equals it.

.. csv-table::
   :header: Name,Dir,Width,Clock,Meaning
   :widths: 18 7 7 10 58

   ``clk``,in,1,,Core clock
   ``rst_n``,in,1,``clk``,"Synchronous core reset, active low, from a top register"
   ``in_valid``,in,1,``clk``,"One fragment this cycle, no ready"
   ``in_tile``,in,5,``clk``,Tile slot
   ``in_pixel``,in,7,``clk``,"{y[4:1], x[4:2]}"
   ``in_cov``,in,8,``clk``,"Coverage, bit k for sample k"
   ``in_index``,in,7,``clk``,ID[9:3]
   ``rls_valid``,in,8,``clk``,Bit n is high when release lane n targets this slice
   ``rls_index``,in,56,``clk``,"Shared bus, lane n in bits 7n+6 to 7n"
   ``gnt_valid``,out,1,``clk``,"Registered, one grant, held low while ``err_parity`` is high"
   ``gnt_index``,out,7,``clk``,"Registered, index of the granted fragment"
   ``err_release``,out,1,``clk``,"Registered pulse, at least one release was dropped"
   ``err_parity``,out,1,``clk``,"Registered level, a release-table parity error since the last core reset (tied low before the parity ECO)"
   ``stat_init_done``,out,1,``clk``,High once the scoreboard clear after reset has finished
   ``stat_waited``,out,1,``clk``,"Registered pulse, an intake fragment took a wait-queue entry"
   ``scan_en``,in,1,shift,Shift enable
   ``scan_in``,in,4,shift,Chains 0 to 3
   ``scan_out``,out,4,shift,"Tied low in the RTL, chains are stitched in the flow"

A slice receives at most one fragment a cycle, and the fragments it has received and not yet granted
never exceed ``WQ_DEPTH``, counting a fragment as granted from the cycle in which ``gnt_valid`` is
high for it. An index may come back on ``in_*`` from the cycle of its release on ``rls_*`` on. A fragment on ``in_*`` in cycle c is granted on ``gnt_*`` in cycle c+4 at
the earliest, and a release on ``rls_*`` in cycle c wakes a waiter on ``gnt_*`` in cycle c+4 at the
earliest. A release of index i on ``rls_*`` in cycle c is accepted when i is in flight, or is on
``gnt_index`` with ``gnt_valid`` high in cycle c+1. ``err_release`` is high in cycle c+2 when a
release on ``rls_*`` in cycle c was dropped. ``stat_waited`` is high in cycle c+4 when the fragment
on ``in_*`` in cycle c was not granted at once and waits. Both are one-cycle pulses.

AHB registers
-------------

.. csv-table::
   :header: Offset,Name,Access,Contents
   :widths: 10 16 12 62

   0x00,``ID``,RO,0x524F_5001
   0x04,``CTRL``,RW,Counter control
   0x08,``STATUS``,"W1C, RO",Sticky error bits and ``init_done``
   0x0C,``FRAGMENTS``,RO,Lanes that transferred on the west port
   0x10,``WAITED``,RO,Fragments that were not granted at once and waited
   0x14,``STALLS``,RO,Cycles with any ``frag_valid`` high and ``frag_ready`` low

.. csv-table:: Register bits
   :header: Register,Bits,Name,Reset,Meaning
   :widths: 16 10 18 10 46

   ``CTRL``,0,``count_enable``,0,The counters count while 1
   ``CTRL``,1,``count_clear``,0,The counters are held at 0 while 1
   ``STATUS``,0,``id_rule``,0,A fragment broke the ID rule (W1C)
   ``STATUS``,1,``release_error``,0,A release was dropped (W1C)
   ``STATUS``,2,``parity_error``,0,"A slice holds a release-table parity error (W1C, set again while the error is held; reads 0 before the parity ECO)"
   ``STATUS``,8,``init_done``,0,Every slice has finished its scoreboard clear (RO)
   "``FRAGMENTS``, ``WAITED``, ``STALLS``",31 to 0,count,0,"32-bit count, wraps"

Every unlisted bit and every unmapped address reads 0, and writes to them are ignored. A write to
a read-only register is ignored.

Transfer rules
--------------

Fragments
~~~~~~~~~

A lane transfers in a cycle when its ``frag_valid`` bit and ``frag_ready`` are both high. The
lanes that transfer in one cycle form a group, and idle lanes may sit anywhere in it. Lane order is
age order inside the group (lane 0 is the oldest), and every group is younger than the one before.
``frag_valid`` and ``frag_data`` may change in any cycle. Only the lanes of a transfer cycle are
taken.

The slice of a pixel is {y[0], x[1:0]}. A fragment keeps the ID rule when ID[2:0] equals its slice.
An ID is not sent again before the shader cluster has released it. The rasterizer should allocate
a slice's indices in order.

``frag_ready`` is high in a cycle when staging B is empty in that cycle, the core logic is out of
reset and every slice has raised ``stat_init_done``. A group with at most two fragments for each
slice, arriving when the slices' intake queues and credits keep up, leaves staging A in one cycle
and does not lower ``frag_ready``. Every group that transfers is accepted whole, and nothing is
dropped.

Ordering
~~~~~~~~

Two fragments conflict when they share a tile slot and pixel and their coverage overlaps. A fragment
is woken only after every older conflicting fragment has been woken and its release has arrived.
The wake comes at least 6 cycles after the release that unblocks it. The block wakes every fragment
that keeps the ID rule exactly once, unless a core reset cancels it. The order of the wakes of
fragments that do not conflict is free, within the latency bounds below.

Releases and wakes
~~~~~~~~~~~~~~~~~~

A release lane transfers whenever its ``rel_valid`` bit is high. A release is accepted when its ID
is in flight and no lower lane of the same cycle carries the same ID. Counted at the east port, an
ID is in flight from 3 cycles before its wake until its release is accepted. A release that is not accepted is dropped and sets
``STATUS.release_error``. A release should only follow the wake of its fragment. One that arrives
in the cycle of that wake or up to 3 cycles before it is taken as the fragment's release, and one
that arrives earlier is dropped and flagged.

Wake lane n carries the fragments of slice n, at most one a cycle. ``wake_id`` on lane n is the
fragment's ID, {index, n}. Wakes on different lanes of one cycle carry no order between them.

AHB
~~~

A transfer starts at a rising edge of ``hclk`` when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. Its data phase is the next cycle, and every data phase has no wait state.
A write takes effect at the end of its data phase. A read returns the register's value during its
data phase, so a read that directly follows a write to the same register returns the written value.
``ahb_haddr[1:0]`` and ``ahb_hsize`` are not decoded.

``CTRL`` reaches the ``clk`` domain through a two-flop synchronizer and takes effect at most 4
``clk`` cycles after the write's data phase. The new value governs no event of a ``clk`` cycle that
ends before the data phase ends, and every event from 4 whole ``clk`` cycles after it. Its two bits
may take effect a cycle apart. A status event is visible in ``STATUS`` at most 16 ``hclk`` cycles
after the ``clk`` cycle in which it occurred (for a dropped release or an ID-rule break, the cycle
of its transfer at the port), and so is a change of ``init_done``. A counter read returns the exact count once the
counted events have stopped for 32 ``hclk`` cycles. ``FRAGMENTS`` counts every lane that
transfers, including fragments that break the ID rule. ``WAITED`` counts every fragment that was
not granted at its first decision in its slice, once. No counter counts while the core logic is in
reset.

Release-table parity
~~~~~~~~~~~~~~~~~~~~

Every release-table entry carries a parity bit, written at the grant, so that the 32 bits of the
entry and the fragment's 7-bit index hold an odd number of ones. Bits 4:0 of the entry hold the
tile slot, bits 11:5 the pixel, bits 19:12 the coverage, and bits 30:20 are 0. A release checks
the entries that its table read retires, except an entry taken from the grant register in the
cycle of its grant.

For a release on ``rls_*`` in cycle c whose word is not queued behind others, a failing entry
raises ``err_parity`` in cycle c+3, or up to two cycles later while the scoreboard holds the
clears. Each word queued ahead adds up to three cycles. ``err_parity`` then stays high until the
slice's core reset, and ``gnt_valid`` stays low for as long. The release is applied with the
entry as read. That slice stops waking fragments, and once its credits run out the block stops
accepting groups, so the rule that every fragment is woken exactly once no longer holds until a
core reset. ``STATUS.parity_error`` is set at most 16 ``hclk`` cycles after ``err_parity`` rises.
A write of 1 clears the bit, but while a slice holds an error the next status snapshot sets it
again, at most 16 ``hclk`` cycles later, so the bit stays clear only after the core reset.
``hresetn`` clears it in the same way.

An error injected into a stored entry is flagged by the release that reads it, if it is injected
after the entry's grant and before its release reaches the slice. A flip before the grant is
overwritten, one after the read is not seen, and a flip of an entry that is not retired or that is
taken from the grant register is never checked. After a parity error, recover with a core reset.
An error that returns after every reset is a permanent fault of the table.

Latency and contention bounds
-----------------------------

The fixed latencies of the block are these:

.. csv-table::
   :header: Path,Cycles,Condition
   :widths: 40 15 45

   Fragment transfer to ``wake_valid``,7,Nothing blocks the fragment and it has nothing ahead of it in its slice
   Release transfer to ``wake_valid``,6,"No other release-table word queued in the slice, and the waiter is the oldest eligible one"

The block takes eight fragments a cycle on non-overlapping coverage when the fragments of each
slice spread over its four scoreboard banks (specification, section Bank hash), as row, column, diagonal
and tile-slot walks and random pixels do. Fragments of a slice that all fall into one bank are taken
at half that rate.

Under contention the wake of a fragment comes later by one cycle for each of the following:

- each older eligible waiter of its slice, which is granted first,
- each older fragment of its slice that was not yet dispatched when it transferred, which
  includes the lower lanes of its own group,
- each cycle that its group waited in staging B, because a group in B starts only once staging A
  has drained,
- for a wake that follows a release, each release-table word of the slice that was queued ahead
  of that release's word when it arrived, including those of lower lanes in the same cycle, plus
  up to 2 cycles for each of those words while a scoreboard write queue is full,
- each cycle in which the slice has no credit, or the scoreboard write queue of the fragment's
  bank is too full to take its grant, or a full write queue holds the release that unblocks it.

A waiter is eligible when none of its samples is held by a granted fragment, no older conflicting
fragment is still waiting and no release of its own index is pending. A fragment that is unblocked
when it reaches its decision but loses the grant to an older waiter is granted in the next free
cycle. Waiters whose bank write queue is full are passed over for that cycle, so a younger waiter
of another bank can be granted first. A steady stream of release clears into one bank keeps that
bank's write queue busy. Because the test for room counts the clears that wait, the stream can
hold grants to that bank until the release backlog drains.

Where requests meet
-------------------

Two lanes of one group on one pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane order is age order, so the lower lane is the older fragment. Both go to the same slice, the
lower lane first. When their coverage overlaps, the higher lane waits for the lower lane's release
and is woken at least 6 cycles after it. When their coverage is disjoint, the lower lane is woken
7 cycles after the transfer and the higher lane 8 cycles after it, unless other traffic delays
them.

A release and an intake of one ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rasterizer may send a new fragment with an ID in the same cycle as the release of that ID's
old fragment, or in any later cycle. The new fragment is never granted before the old release has
read its table entry and cleared its samples, because the own-index test holds its grant until
then. The old release frees only the old fragment's samples, and ``STATUS.release_error`` stays
clear.

When the old release was not queued behind other words, the new fragment is woken as if the ID were
free, 7 cycles after its transfer. When the old release waits in a backlog, the new fragment waits
for it as a waiter waits for the release that unblocks it. Its wake then comes within the later of
the two bounds, 7 cycles after its own transfer or 6 cycles after the old release, each extended as
the contention bounds say. A new fragment sent before the old release arrives breaks the ID rule of
the rasterizer and is not detected.

A grant and a release on one pixel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear of a release can still wait in the slice when the set of a fragment that it unblocked
arrives, and both then meet in one write to the pixel. The clear is applied first and then the set.
A granted fragment therefore always holds all its samples until its own release, even when it was
unblocked by a release whose clear was written in the same cycle as its set. A later conflicting
fragment waits for the granted fragment's release. Writes to different pixels of one scoreboard
word do not affect each other.

A release and the grant of its own fragment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release that arrives 3 cycles before the wake of its fragment meets the fragment's grant in the
slice, in the cycle in which the grant writes the fragment's release-table entry. The release is
accepted, and when it is served in that cycle it uses the entry being written. It frees exactly the
fragment's samples, and ``STATUS.release_error`` stays clear. The fragment is still woken.

Two pending entries of one release-table word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The indices 2k and 2k+1 of a slice share release-table word k. When both are pending they are
served together with one table read, at the position of the older release in the queue. The younger
release is then served with no wait of its own, and the waiters of both become eligible in the same
cycle and wake oldest first, one a cycle. When the younger release arrives after the word has
already been selected for the older one, it queues word k again and is served on its own.

Eight releases to one slice in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All eight are accepted when their IDs are in flight and distinct. Lane order is age order inside
the cycle. Their words join the slice's queue in lane order behind the words already queued, and
the slice serves one word a cycle, oldest first. The release on lane n therefore waits one cycle for
each distinct word queued ahead of it. With an empty queue and no full write queue, the last of
eight distinct words is served 7 cycles after the first.

Releases of one ID
~~~~~~~~~~~~~~~~~~

When two lanes of one cycle carry the same ID, the lowest lane is accepted and the others are
dropped and flagged. A release of an ID whose release has already been accepted, in a later cycle,
is dropped and flagged, whether or not the first has been served. In both cases the fragment's
samples are freed once. A release of an ID that is not in flight is dropped and flagged and has no
other effect.

A group with three or more fragments for one slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group is accepted whole. Its slice takes at most two of its fragments a cycle, in lane order,
so the group stays in staging A for more than one cycle. A group that transfers in that cycle goes
to staging B, and ``frag_ready`` is low from the next cycle until B is empty. Nothing is dropped,
and the fragments of one slice reach it in lane order.

With three fragments for one slice and room in its intake queue, two leave staging A in the cycle
after the transfer and the third one cycle later. A group that transfers in the cycle after the
first waits in B, and ``frag_ready`` is low for one cycle.

A fragment that breaks the ID rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fragment is accepted and counted but not dispatched, and it is never woken. It sets
``STATUS.id_rule``. It takes no credit and no part in the order of the other fragments. It takes no
ID, so its ID may be sent again at once.

An AHB write-one-to-clear in the cycle a status bit sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a status event reaches ``STATUS`` in the same ``hclk`` cycle in which a write clears that bit,
the bit stays set. Other bits written as 1 in that transfer are cleared.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is synchronized by two flops. ``frag_ready`` is low after the third rising ``clk`` edge
after ``rst_n`` falls, or the fourth when the synchronizer resolves late. The top's core logic
takes its reset values at the next edge and the slices one edge after that. ``wake_valid`` can
still be high until the top's core logic is reset. The groups that transfer between the fall of
``rst_n`` and the fall of ``frag_ready`` are accepted and then cancelled.

A core reset cancels every fragment ID. Every fragment accepted before ``frag_ready`` falls,
waiting or granted, is erased and never woken. The rasterizer frees all its IDs. The shader cluster
abandons every fragment woken before or during the reset and sends no release for it. Releases that
arrive while the core logic is in reset are ignored and set no status bit. After the reset a release
of an ID that is not in flight is flagged and dropped like any other.

The core logic stays in reset while ``rst_n`` is low. After ``rst_n`` rises, every slice clears its
scoreboard in 128 cycles, and ``frag_ready`` rises about 136 cycles after ``rst_n`` rose, at most
160. The first group offered in the first cycle with ``frag_ready`` high is accepted.
``wake_valid`` is low from the reset of the top's core logic until the first new fragment is woken.

A core reset leaves every AHB register as it is and sets or clears no status bit. The counters are
held at zero during the reset and count again from zero after it. ``STATUS.init_done`` reads 0
from the reset until every slice has finished its clear.

AHB reset alone
~~~~~~~~~~~~~~~

``hresetn`` resets ``CTRL``, ``STATUS`` and the counter snapshots to 0, and the ``hclk`` side of the
crossings. The first transfer whose address phase is sampled at the first rising ``hclk`` edge
after ``hresetn`` rises is taken. The ``clk`` side of the status and counter handshake returns to
idle through a synchronized copy of ``hresetn``, so status events that occur from 16 ``hclk``
cycles before ``hresetn`` falls until 4 ``clk`` cycles after it rises may be lost. Because
``count_enable`` returns to 0, the counters stop within 4 ``clk`` cycles and keep their values.
``FRAGMENTS``, ``WAITED``, ``STALLS`` and ``STATUS.init_done`` read 0 after the reset until the
first snapshot arrives, within 20 ``hclk`` cycles after ``hresetn`` rises. Transfers whose address
phase falls while ``hresetn`` is low are ignored. Fragments, releases and wakes are not affected.
