==================================
kosciuszko-rop interlock
==================================

The interlock enforces raster order for programmable 8x multisample resolve. It sits between the
rasterizer and one shader cluster of the render backend, and the GPU carries two of these blocks,
one per shader cluster. It accepts up to eight fragments per cycle on the west edge and wakes each
fragment on the east edge once no older fragment that is waiting or inside its critical section
covers any of its samples. The shader cluster ends a critical section with a release on the east
edge.

The block is built as eight identical slice partitions (``rop_slice``, one layout placed eight
times) and a top level (``rop_top``). The top holds the edge registers, fragment dispatch, release
routing, the wake lanes and the AHB-Lite register block. Every port, register and transfer rule
that you need to drive or verify the block is given in the interface specification. This document
explains how the block works and how it is built.

Function
--------

A fragment carries a 10-bit ID, a tile slot (one of 32), a pixel inside a 32x32 tile and an 8-bit
coverage mask with bit k for sample k. Lane 0 is the oldest lane of a cycle, and every cycle is
younger than the one before, so the lanes give the age order. The block takes a group of up to
eight fragments whole, and ``frag_ready`` is equal on all lanes.

The slice of a pixel is {y[0], x[1:0]}, so every 4x2 block of pixels reaches each of the eight
slices once. The rasterizer allocates IDs from eight pools of 128, one for each slice, so ID[2:0]
equals the slice of the fragment's pixel and ID[9:3] is the fragment's index inside that slice. It
should allocate a slice's indices in order, so that fragments granted close together share a
release-table word. An ID is not sent again before the shader cluster has released it.

Slice n grants its fragments on wake lane n, at most one per cycle, with the ID rebuilt as
{index, n}. Releases arrive on eight lanes without a ready, and any lane may carry any ID, so up to
eight releases can reach one slice in one cycle.

Pipeline
--------

The two paths below are the block's fixed latencies, counted in ``clk`` cycles at the ports. Cycle
0 is the cycle of the transfer at the port.

.. csv-table:: Intake path
   :header: Cycle,Place,Work
   :widths: 8 30 62

   0,West port,"Transfer, captured into staging register A at the end of the cycle"
   1,"West strip, spine","Intake queue (passed straight through when empty), top dispatch register"
   2,Spine,"Wires to the slice, captured in the slice's intake register (``in_*``)"
   3 (I3),Slice,"Scoreboard read address, wait-queue compare"
   4 (I4),Slice,SRAM read data captured in the read-data register
   5 (I5),Slice,"Bypass of queued scoreboard writes, grant decision, grant register loaded"
   6,Spine,"``gnt_valid`` high, top wake register loaded"
   7,East port,``wake_valid`` high

.. csv-table:: Release path
   :header: Cycle,Place,Work
   :widths: 8 30 62

   0,East port,Release lane captured with its slice decode in the east-strip release register
   1,Spine,"Wires to the slice, captured in the slice's release input register"
   2 (R2),Slice,"In-flight test, pending bit set, oldest-first select with incoming releases bypassed into it, release-table read address"
   3 (R3),Slice,"Table data (both entries of the word) clears the waiters' B masks and the fragments in I3 to I5, scoreboard clears queued"
   4 (R4),Slice,"Eligibility (registered at the end of R3), oldest-eligible select, grant register loaded"
   5,Spine,Top wake register loaded
   6,East port,``wake_valid`` high

Intake to wake is 7 cycles against the limit of 8 in the requirements, section Fixed latencies, and
release to wake is 6 against 7. These figures hold for a fragment that nothing blocks, whose slice
has a free grant port, and for a release with no other release queued in its slice whose waiter is
the oldest eligible one. Under contention a fragment waits for the grants ahead of it, and the
interface specification, section Latency and contention bounds, gives the delay as a bound. The
intake queues can spend the spare cycle of the intake path once, when a group holds two fragments
for one slice.

Slice
-----

A slice holds the following units.

.. csv-table::
   :header: Unit,Contents
   :widths: 20 80

   Intake,"One fragment per cycle from the top (``in_valid``, ``in_tile``, ``in_pixel``, ``in_cov``, ``in_index``). There is no ready, because the top holds credits."
   Scoreboard,Four banks of ``fakeregfile_128x64`` holding the samples of granted fragments.
   Wait queue,"``WQ_DEPTH`` entries (default 40) of tile, pixel, coverage, index, a blocking mask B and a dependency row D, with an age matrix."
   Release table,"One ``fakeregfile_64x64`` with two entries a word, addressed by index."
   Release queue,"128 pending bits, 128 in-flight flags and a FIFO of release-table words."
   Grant,"One grant a cycle, to the oldest eligible waiter, else to the intake fragment when it is unblocked."

Waiting and release rules
~~~~~~~~~~~~~~~~~~~~~~~~~

A wait-queue entry holds two masks. B holds the entry's samples that granted fragments still hold.
D has a bit for every older waiter at the same tile slot and pixel whose coverage overlaps. A
waiter is eligible when B and D are empty and no release of its own index is pending.

The state changes as follows:

- Intake of F. In I3, D collects the older waiters and the fragments ahead of F in the pipeline
  (I4 and I5) that share its tile slot and pixel and overlap its coverage. In I5, B is the
  scoreboard samples under F's coverage after the bypass. F is granted in I5 when B, D and the
  own-index test allow it and no older waiter is eligible. Otherwise F takes a wait-queue entry. A
  D bit that names a fragment still in the pipeline is resolved when that fragment is granted or
  takes its entry.
- Grant of X. Every waiter W with D[X] set clears it and adds the samples that X and W share to its
  B. The grant sets the samples in the scoreboard, writes X's release-table entry, sets X's
  in-flight flag and drives ``gnt_valid`` and ``gnt_index``.
- Release of R, after the release-table read. Every waiter at R's tile slot and pixel clears R's
  samples from B, and the scoreboard clears them.

Every grant and release update applies in the same cycle to the waiters, to the entry being written
and to the fragments in I3 to I5. Without that, a fragment that passes its decision while an update
is in flight keeps a D bit or a B sample that nothing will clear, and its pixel and then the slice
hang. These rules keep the invariant that every sample of a pixel is held by at most one granted
fragment.

The own-index test holds back a grant of index i, from the wait queue or from intake, while
``pending[i]`` is set, is being set in this cycle, or a release of i has been selected and its
table data has not yet been applied. A reused index must not overwrite the entry that a pending
release is about to read. The test also means that a release-table read never needs the entry
that a grant writes in the same cycle.

Eligibility only rises while an entry waits, so the oldest-eligible select works from eligibility
registered one cycle earlier. That register is masked with the entries granted in the current and
the previous cycle, because a waiter granted at the end of one cycle is still marked eligible in
the register loaded in that cycle. A fragment that is unblocked at its decision but loses the grant
to an older waiter enters the select in the next cycle, so each older eligible waiter costs it one
cycle.

Release queue
~~~~~~~~~~~~~

Releases are served oldest first, by release-table word. In R2 a release of index i is accepted when
``inflight[i]`` is set and no older lane of the same cycle carries the same index. Acceptance sets
``pending[i]``, clears ``inflight[i]`` and pushes word i>>1 into a FIFO of 64 word numbers, unless
that word is already queued. In that case the release is served together with its partner, which
only makes it earlier. Every word is queued at most once, so the FIFO never overflows. Up to eight
releases are accepted in a cycle, compacted in lane order, and two accepted releases of one word in
one cycle push once. A release that fails the test is dropped and pulses ``err_release``. The
in-flight flag drops at acceptance rather than after the table read, so a repeated release is seen
at once.

Each cycle the select takes the head of the FIFO, or, when the FIFO is empty, the oldest incoming
accepted word. An accepted release whose word is selected in the same cycle retires with it.
Selection clears the pending bits of the word. Both pending entries of the selected
word retire together on one table read, so the slice retires up to two releases a cycle. A backlog
therefore drains while arrivals average one a cycle per slice, which is the rate at eight fragments
a cycle. The wait queue and the scoreboard take two release clears a cycle. A full scoreboard write
queue holds the select.

Scoreboard
~~~~~~~~~~

The scoreboard holds 32 tile slots of 128 pixels with 8 samples each, which is 512 words of 64
bits in four banks of 128 words. A word holds eight pixels of one tile slot, and the write mask
updates only the samples that change. A slice needs two writes for each fragment (the set at grant
and the clear at release) from four banks with one write port each, so the bank is a hash of x, y
and tile-slot bits. The hash sends row walks, column walks and the same pixel in successive tile
slots to different banks.

Each bank has a small write queue that merges every write to a word it already holds. Within one
cycle, clears apply before sets to the same word (new = (old & ~clear) | set). The read bypass
gives every intake fragment the effect of every queued write at its read and of every write queued
after it up to its decision. A full queue never drops a write. It holds back grants to its bank
(the fragment keeps its wait-queue entry) and holds the release select.

After reset the slice writes zeros to every word, all banks at once in 128 cycles, and then raises
``stat_init_done``.

Bank hash
^^^^^^^^^

The bank hash is defined by the slice RTL and will be stated here.

Write-queue depth
^^^^^^^^^^^^^^^^^

The depth of the scoreboard write queues is defined by the slice RTL and will be stated here.

Release table
~~~~~~~~~~~~~

The release table holds one 32-bit entry for each index. Index i sits in word i>>1, bits
32(i&1)+31 to 32(i&1). The low 20 bits of an entry hold the tile slot, pixel and coverage, and the
12 bits above are spare and written as 0. A grant writes its entry with a 32-bit write mask, so the
partner entry is untouched. The in-flight flags are flops, so a release needs no second write.

Top
---

The west strip holds two group registers, staging A (the head) and staging B. A group transfers
when ``frag_ready`` is high and goes to A, unless A is still draining. Each slice has an intake
queue behind A, and each cycle it takes up to two of A's remaining fragments for it, in lane order,
as its room allows. A group with at most two fragments for each slice and room in the queues
leaves A in one cycle. When A cannot drain in one cycle, a group accepted in that cycle goes to B
and ``frag_ready`` is low in the following cycle until B is empty. ``frag_ready`` is a ``clk``
register loaded with the next cycle's value, which is high when B will be empty, the core logic is
out of reset and every slice has raised ``stat_init_done``. Nothing is ever dropped.

The depth of the intake queues is defined by the top RTL and will be stated here.

A fragment whose ID[2:0] differs from {y[0], x[1:0]} breaks the ID rule. It is not dispatched and
never woken, and it sets the sticky status bit ``id_rule``.

Each cycle every slice takes the head of its intake queue into its dispatch register when it has a
credit. A slice has ``WQ_DEPTH`` credits at the top. One is spent per dispatched fragment and one is
returned by each ``gnt_valid``, so a slice is never handed more fragments than its wait queue can
hold.

The east strip registers the release lanes and decodes each lane's slice from ID[2:0] into eight
valid bits for every slice (``rls_valid``). All slices share one 56-bit index bus (``rls_index``)
that carries ID[9:3] of every lane along the spine. The east strip also holds the wake registers.
Wake lane n is slice n's registered grant, with ``wake_id`` = {``gnt_index``, n}.

The spine holds dispatch, the credit counters and the AHB register block with its synchronizers.
The register block has an ID register, a control register, a sticky write-one-to-clear status
register and counters of fragments accepted, fragments that waited and stalled cycles. The parity
status bit exists from the start and reads 0 until the release-table parity ECO.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice outline is set from the first synthesis, so that the standard cells after scan insertion
and the five macros fill 52% of the core in a near-square outline (aspect ratio 0.9 to 1.1). Until
then you can use the estimate below. It assumes that about one cell in five is a scan flop
(``SDFHx1``, 1.35 x 0.27 um) and that the other cells average 0.10 um², which gives 0.153 um² a
cell.

.. csv-table:: Slice outline estimate
   :header: Item,Count,Area (um²)
   :widths: 50 15 35

   "``fakeregfile_128x64``, 8.36 x 33.6 um",4,"1,124"
   "``fakeregfile_64x64``, 8.36 x 28.0 um",1,234
   Standard cells at 0.153 um²,"23,000","3,519"
   Total,,"4,877"
   Core at 52% utilization,,"9,378 (96.8 um square)"

The slice is therefore about 97 um square. Banks 0 and 1 are stacked against the west edge with
their pins facing east (MY), which takes 67.2 um of the edge. Banks 2 and 3 are stacked against the
east edge with their pins facing west (R0). The release table stands against the south edge at the
centre with its pins facing east (MY), toward the release logic. Every macro sits flush with the
core edge, because rows under 14 um wide beside a macro get no tap cells. The wait queue and the
decision logic sit in the 80 um between the banks.

All 115 signal and clock pins are on the north edge on M5, with the intake pins west of the clock
pin and the release pins east of it. At one pin every two M5 tracks (0.096 um) they take about 11 um
of the 97 um edge.

Top outline
~~~~~~~~~~~

The slices are placed in two rows of four. The south row is R0 and the north row MX, so both rows
face a horizontal spine with the same pin order. Columns are x[1:0] from west to east and rows are
y[0] from south to north, so slice n sits in column n[1:0] and row n[2]. The channels between the
columns are plain (no cells) and at most 12 um wide. A west strip and an east strip at the die
edges hold the edge registers.

.. csv-table:: Top outline estimate
   :header: Dimension,Make-up
   :widths: 50 50

   Width 455 um,"West strip 15.5, four slices of 97, three channels of 12, east strip 15.5"
   Height 225 um,Two slices of 97 and a 31 um spine

At most about 510 nets cross the spine at its busiest point (224 intake, 120 release, 96 grant and
status wires, 64 scan wires and 8 resets). A 31 um spine offers about 2,000 horizontal tracks on M2,
M4 and M6.

The ``frag_`` pins (336) are on the west edge and the ``rel_`` and ``wake_`` pins (176) on the east
edge, both centred on the spine. The ``ahb_``, clock, reset and ``scan_`` pins (161) are on the
south edge at the mouth of the centre channel.

Clocking
--------

.. csv-table::
   :header: Clock,Frequency,Reaches
   :widths: 15 25 60

   ``clk``,"850 MHz (1,176 ps)",Every slice and the top's core logic
   ``hclk``,"400 MHz (2,500 ps), asynchronous to ``clk``",The AHB block and its side of the synchronizers
   Scan shift,100 MHz on both clocks,"Every flop, with ``scan_en`` high"

``clk`` enters at the south edge centre and runs up the centre channel to a trunk along the spine.
The trunk feeds each slice's clock pin, in the middle of the slice's spine-side edge, and the top's
registers. The top's tree is balanced against the slice clock latency that the slice timing views
give.

``CTRL`` crosses to ``clk`` through ``rop_sync`` (two flops) as quasi-static levels. Status events
and counters cross to ``hclk`` through a toggle request and acknowledge handshake with held data,
so a counter read in ``hclk`` is a few cycles old. Clock gates, synchronizers and SRAMs are only
used behind their wrappers (``rop_clock_gate``, ``rop_sync``, ``rop_sram_128x64``,
``rop_sram_64x64``).

Resets
------

Every flop resets synchronously, or has no reset where it holds plain data, because the kit's scan
flops have no asynchronous reset.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous and must stay low for at least 2 ``clk`` cycles. It is synchronized by two
plain flops in the ``clk`` domain. The synchronized reset clears the ``frag_ready`` register first.
The rest of the ``clk`` logic, including each slice's registered ``rst_n``, is reset one cycle
later, so the west port refuses before the logic behind it is in reset. That reset is held until
every slice's ``stat_init_done`` is low, and then released. Each slice then clears its scoreboard,
and ``frag_ready`` rises again once every slice has raised ``stat_init_done``.

A core reset cancels every fragment ID. Every fragment accepted before ``frag_ready`` falls,
waiting or granted, is erased and never woken. The rasterizer frees all its IDs, and the shader
cluster abandons every fragment woken before the reset and sends no release for it. Releases that
arrive while the core logic is in reset are ignored. After the reset a release of an ID that is not
in flight is flagged and dropped.

A core reset alone leaves the AHB registers as they are. The counters, which live in the ``clk``
domain, restart at zero.

AHB reset
~~~~~~~~~

``hresetn`` is asserted asynchronously and released synchronously with ``hclk``, as AHB defines it,
so the ``hclk`` domain uses it directly as its synchronous reset. The first AHB transfer after
``hresetn`` rises is taken. ``hresetn`` alone resets the register block (control, status and
counter snapshots) and the ``hclk`` side of the crossings. The ``clk`` side of the status and
counter handshake returns to idle through a synchronized copy of ``hresetn``. Interlock traffic is
not affected.

Test
----

Every flop is a muxed scan flop. The chains follow the clock domains and are stitched by placement
in the flow. There are four chains in each slice and, in the top, two ``clk`` chains and one
``hclk`` chain, 35 in all. No chain ends on a synchronizer's first stage. In the RTL every
``scan_out`` bit is tied low or passed from a slice's tied-low ``scan_out``.

Clock gates are the kit's ICG behind ``rop_clock_gate``, with the test enable on ``scan_en``. They
gate the wait-queue entries, the dependency rows, the counters and the staging registers.

LVT is the first Vt and gives the flops and clock buffers. SLVT stays at most 35% of the cells.

Power grid
----------

The slices use M1 to M5 for signals and supply alike. Their grid ends in M5 straps, which are the
slice's supply pins and also cross the SRAMs' M4 supply stripes. The top routes signals on M2 to
M7, joins the slices' M5 straps with its own M6 straps, and ties those through M7 to an M8 and M9
mesh fed at its M9 pins.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add.

.. csv-table::
   :header: Level,Share,At 0.63 V
   :widths: 30 20 50

   Slice,1.0%,6.3 mV
   Top,2.0%,12.6 mV

IR analysis uses 2.0 mW for each ``fakeregfile_128x64`` and 1.0 mW for each
``fakeregfile_64x64``. Both are estimates, which give 9.0 mW of macro power in each slice and
72 mW in the block.

Size
----

The figures below are estimates, to be corrected from the first synthesis, which also sets
``WQ_DEPTH`` between 32 and 48. Nothing is padded and no function is cut to meet them.

.. csv-table::
   :header: Unit,Cells (estimate)
   :widths: 70 30

   "Wait queue at 40 entries, with two release clears a cycle","15,000"
   "Scoreboard pipeline, write queues and bypass","3,000"
   "Release queue, release pipeline and in-flight flags","2,500"
   "Intake, grant, initialization and test","2,500"
   Slice,"23,000"
   "Top staging, intake queues and dispatch","7,000"
   "Top edge registers, AHB block, synchronizers, counters and test","6,000"
   Top,"13,000"

The second group register (staging B) adds about 270 flops and their input multiplexers to the top
staging figure, which was estimated for one group register.

Timing budgets
--------------

The clock period is 1,176 ps, and the setup uncertainty of 35 ps leaves 1,141 ps for a path inside
one cycle. The SRAM models give typical timing only (read 218 ps, setup and hold 50 ps). Derated by
10% that is a 240 ps read and 55 ps setup and hold, and every figure that rests on them is an
estimate.

.. csv-table:: Port budgets of rop_top
   :header: Ports,External delay,Left inside,Arrangement
   :widths: 25 20 20 35

   ``frag_`` (west),470 ps,671 ps,Staging registers and ``frag_ready`` in the west strip
   "``rel_``, ``wake_`` (east)",765 ps,376 ps,"Release lanes go straight into east-strip registers through the slice decode only, and the wake lanes leave from east-strip registers"
   ``ahb_`` (south),"1,250 ps","1,215 ps",Register block in the spine at the channel mouth
   Every port in shift mode,4.0 ns,5.965 ns,Scan ports

The inside figure is the period less the external delay and the uncertainty (for example
1,176 - 765 - 35 = 376 ps on the east edge). The clock insertion delay at the east-strip registers
adds to the input paths and takes from the output paths.

Inside the slice four loops set the clock:

- Scoreboard read data through the bypass to the grant register, beside four macros.
- Release-table data (two entries) to the wait-queue masks and the fragments in I3 to I5.
- Eligibility and the oldest-eligible select, closing on the grant broadcast to 40 entries.
- The eight-way release set and the oldest-first select.

Per-slice port budgets
----------------------

The slice is hardened alone, so its ports need budgets that split each slice-to-top path between
the levels. The budgets are derived from the top's placement, from the wire length between each
slice pin and its register in the top. They start at the figures below, in which the outside share
belongs to the top.

.. csv-table::
   :header: Slice ports,Outside share,"Outside (of 1,176 ps)","Inside, after 35 ps"
   :widths: 30 20 25 25

   "``rls_``, ``gnt_``",70%,823 ps,318 ps
   "``in_``, ``err_``, ``stat_``, ``rst_n``",60%,706 ps,435 ps

The release and grant ports get the larger outside share because their registers in the top sit in
the east strip, up to about 380 um from the farthest slice's pins, while the top can place each
slice's dispatch register near its slice. The slice registers these ports at its edge, so its inside
share covers little more than a pin buffer and a flop.

Release-table parity ECO
------------------------

After sign-off the release table takes even parity, as the requirements, section ECO, ask. The
grant writes the parity of the 20 stored bits into bit 31 of the entry, every release read checks
it, and a mismatch pulses ``err_parity``, which the top carries into the sticky status bit
``parity_error``. The change is a script on the routed slice database with the RTL change as a
patch, so the slice outline, pins and macro placement stay as they are and all eight instances take
it. Until then ``err_parity`` is tied low.

Verification
------------

A SystemVerilog reference model keeps, for every sample of every pixel, the queue of fragments in
age order. Two Murphi models check the ordering protocol at the smallest size where requests
collide. The message model covers intake, grant, release and ID reuse. The pipeline model steps
the slice pipeline cycle by cycle with its tables, bypasses and stalls.

The top-level testbench is self-checking and has the following runs.

.. csv-table::
   :header: Run,Checks
   :widths: 20 80

   ``workload``,"Sustained non-overlapping traffic across all slices in several shapes, with releases in random order. Prints ``FIGURE fragments_per_cycle`` and the largest release backlog."
   ``overlap``,"Overlapping coverage, stall rate, back-to-back fragments of one pixel"
   ``latency``,"Fixed latencies and contention bounds, release bursts"
   ``reset_core``,"Core reset alone in mid-traffic, first transfer after it"
   ``reset_ahb``,"AHB reset alone in mid-traffic, first AHB access after it"
   ``ahb``,"Register map, write-one-to-clear, counters"
   ``protocol``,"Repeated releases, releases not in flight, ID rule violations"
   ``reuse``,ID reuse under a release backlog
   ``parity``,An injected release-table bit error is flagged (after the ECO)
   ``group3``,Groups with three or more fragments for one slice

Protocol models
~~~~~~~~~~~~~~~

The results of the two models, and what they leave out, will be stated here.
