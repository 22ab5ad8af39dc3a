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

   0,West port,"Transfer and ID-rule check, captured into staging register A at the end of the cycle"
   1,"West strip, spine","Intake queue (passed straight through when empty), top dispatch register"
   2,Spine,"Wires to the slice, captured in the slice's intake register (``in_*``)"
   3 (I3),Slice,"Wait-queue entry taken and dependency count set, scoreboard read of the fragment's bank, write-queue and clear-register lookup"
   4 (I4),Slice,The fragment's byte of the SRAM read data captured in the read-data register
   5 (I5),Slice,"Bypass of the tracked scoreboard writes, grant decision, grant register loaded"
   6,Spine,"``gnt_valid`` high, top wake register loaded"
   7,East port,``wake_valid`` high

.. csv-table:: Release path
   :header: Cycle,Place,Work
   :widths: 8 30 62

   0,East port,Release lane captured with its slice decode in the east-strip release register
   1,Spine,"Same-ID check of the lanes, wires to the slice, captured in the slice's release input register"
   2 (R2),Slice,"In-flight test, pending bit set, word pushed, oldest-first select with incoming releases bypassed into it, release-table read address"
   3 (R3),Slice,"Table data (both entries of the word) clears B in every entry and the bypass of I3 and I4, clears the pending bits and loads the scoreboard clear register. Eligibility registered."
   4 (R4),Slice,"Oldest-eligible select, grant register loaded"
   5,Spine,Top wake register loaded
   6,East port,``wake_valid`` high

Intake to wake is 7 cycles against the limit of 8 in the requirements, section Fixed latencies, and
release to wake is 6 against 7. These figures hold for a fragment that nothing blocks, whose slice
has a free grant port, and for a release with no other release queued in its slice whose waiter is
the oldest eligible one. Under contention a fragment waits for the grants ahead of it, and the
interface specification, section Latency and contention bounds, gives the delay as a bound. The
intake queues can spend the spare cycle of the intake path once, when a group holds two fragments
for one slice.

A release that reaches the east port up to 3 cycles before the wake of its fragment is still taken
as that fragment's release. In the earliest case it reaches R2 in the cycle in which the fragment
is in the grant register (see Release queue below).

Slice
-----

A slice holds the following units.

.. csv-table::
   :header: Unit,Contents
   :widths: 20 80

   Intake,"One fragment per cycle from the top (``in_valid``, ``in_tile``, ``in_pixel``, ``in_cov``, ``in_index``). There is no ready, because the top holds credits."
   Scoreboard,"Four banks of ``fakeregfile_128x64`` holding the samples of granted fragments, each with a write queue of four pixel slots, and a clear register for two release clears."
   Wait queue,"``WQ_DEPTH`` entries (32, set from the first synthesis, see Size) of tile, pixel, coverage, index, a blocking mask B, a dependency count D and an own-index flag, with an age matrix."
   Release table,"One ``fakeregfile_64x64`` with two entries a word, addressed by index."
   Release queue,"128 pending bits, 128 in-flight flags and a FIFO of 64 release-table word numbers."
   Grant,"One grant a cycle, to the oldest eligible waiter, else to the intake fragment when it is unblocked."

Waiting and release rules
~~~~~~~~~~~~~~~~~~~~~~~~~

Every fragment takes a wait-queue entry in I3, whether it will wait or not, and the top's credits
make sure that an entry is free. The entry is freed at the end of the cycle in which its fragment
is granted. It becomes a waiter when its fragment passes I5 without a grant.

Besides the fragment's fields, an entry holds three pieces of state. B holds the entry's samples
that granted fragments still hold. D counts the older fragments at the same tile slot and pixel
whose coverage overlaps, and the own-index flag marks a release of the entry's index that is still
pending. A waiter is eligible when D is zero, B is empty and the flag is clear.

The state changes as follows:

- Intake of F. In I3, D is set to the number of valid entries at F's tile slot and pixel whose
  coverage overlaps F's. The fragments ahead of F in I4 and I5 already hold entries, so they are
  counted too. In I5, F is granted when no waiter is selected, D and B are empty, the bypassed
  scoreboard samples under its coverage are empty, the own-index test passes and its bank's write
  queue has room. Otherwise its entry becomes a waiter. B then takes the bypassed samples, less the
  release clears of that cycle and plus the samples shared with that cycle's grant.
- Grant of X, in the cycle in which X is in the grant register. Every valid entry at X's tile slot
  and pixel whose coverage overlaps X's decrements D and adds the samples that it shares with X to
  B. The grant pushes its set into the write queue of its bank, writes X's release-table entry,
  sets X's in-flight flag and drives ``gnt_valid`` and ``gnt_index``. X's entry is no longer
  valid in that cycle, so the select cannot pick it again.
- Release of R, when R3 applies the table data. Every entry at R's tile slot and pixel, waiter or
  pipeline fragment, clears R's samples from B. The bypass of I3 and I4 takes the clear, R's
  pending bit clears and the scoreboard clear register takes the clear.

The count is exact because a fragment is never granted while an older overlapping fragment holds
an entry, since its own count includes that fragment. Every entry that a grant reaches is
therefore younger than the granted fragment and counted it, and every fragment that an entry
counted decrements it once when it is granted. A fragment granted before F reaches I3 has left the
queue, so F does not count it and sees its set through the scoreboard bypass. The count replaces a
``WQ_DEPTH`` x ``WQ_DEPTH`` dependency matrix. The age matrix stays, for the oldest-eligible
select.

Every grant and release update applies in the same cycle to the waiters, to the entries of the
fragments in I3 to I5 and to the bypass. Without that, a fragment that passes its decision while an
update is in flight keeps a count or a B sample that nothing will clear, and its pixel and then the
slice hang. These rules keep the invariant that every sample of a pixel is held by at most one
granted fragment.

The own-index test holds back the grant of index i. An intake fragment fails it in I5 while
``pending[i]`` is set or a release of i is accepted in that cycle. The pending bit stays set from
the release's acceptance until R3 applies its clears, so it also covers a release that has been
selected and not yet applied. A fragment that fails the test keeps the result in its own-index
flag, which clears when the release of i retires. A reused index therefore never overwrites the
entry that a pending release is about to read.

Eligibility is computed every cycle from that cycle's entry state and R3 clears, and registered.
The oldest-eligible select works from the register. An entry granted in one cycle is already
invalid in the next cycle's computation, so the register needs masking only with the entry in the
grant register. Waiters whose bank write queue has no room are left out of the select. A fragment
that is unblocked in I5 but loses the grant to an older waiter enters the select in the next
cycle, so each older eligible waiter costs it one cycle.

Release queue
~~~~~~~~~~~~~

Releases are served oldest first, by release-table word. In R2 a release of index i is accepted
when i is in flight, or is the index in the grant register, and no lower lane of the same cycle
carries the same index. Acceptance sets ``pending[i]`` and clears ``inflight[i]``. A release that
is not accepted is dropped, and ``err_release`` pulses in the next cycle. The in-flight flag drops
at acceptance rather than after the table read, so a repeated release is seen at once.

Up to eight releases are accepted in a cycle. They push their words (i>>1) into a FIFO of 64 word
numbers, compacted in lane order. A word is not pushed when a lower lane has pushed it in the same
cycle, or when its partner entry is pending and not yet in R3. In that case the release is served
together with its partner, which only makes it earlier. Every word is queued at most once, so the
FIFO never overflows.

Each cycle the select takes the head of the FIFO, or, when the FIFO is empty, the word of the
oldest release accepted in that cycle, which is then pushed and popped in the same cycle. The
selected word retires every entry of the word that is pending and not already in R3, or accepted in
that cycle. Both entries retire on one table read, so the slice retires up to two releases a cycle.
A backlog therefore drains while arrivals average one a cycle per slice, which is the rate at eight
fragments a cycle. The wait queue and the scoreboard take two release clears a cycle.

R3 applies its clears only when the scoreboard clear register can pass every clear it holds to the
write queues in that cycle. Otherwise R3 holds. The release-table output is held, because no new
read is issued, and R2 selects nothing. Acceptance, pushes and error flags carry on during the
hold. The pending bits of the word clear when R3 applies the clears, not at the select.

A release accepted in the cycle in which its fragment is in the grant register can be selected in
that cycle. Its table read then misses the entry that the grant is writing, because the SRAM read
does not see a write in the same cycle. The grant's entry is carried into R3 beside the read data
and used in place of it.

Scoreboard
~~~~~~~~~~

The scoreboard holds 32 tile slots of 128 pixels with 8 samples each, which is 512 words of 64
bits in four banks of 128 words. A word holds eight pixels of one tile slot, one byte each, and the
write mask updates only the samples that change. A slice needs two writes for each fragment (the
set at grant and the clear at release) from four banks with one write port each, so the bank is a
hash of x, y and tile-slot bits. The hash sends row walks, column walks and the same pixel in
successive tile slots to different banks.

In I3 only the fragment's bank is read, at the hashed word. In I4 the fragment's byte of the read
data goes into the read-data register. After reset the slice writes zeros to every word, all banks
at once in 128 cycles, and then raises ``stat_init_done``.

Bank hash
^^^^^^^^^

In the table below, u is x[4:2], v is y[4:1] (so ``in_pixel`` is {v, u}) and t is the tile slot.
It gives the place of a pixel's eight samples.

.. csv-table::
   :header: Item,Value
   :widths: 30 70

   Bank bit 1,x[2] ^ y[4] ^ t[1]
   Bank bit 0,x[3] ^ y[1] ^ t[0] ^ t[2]
   Word address in the bank,"{t[4:0], y[4:3]}"
   Byte in the word,"{y[2:1], x[4]}, byte k in bits 8k+7 to 8k"
   Bit in the byte,Sample k in bit k

Each of the 4,096 pairs of tile slot and pixel has its own bank, word and byte. A step of one in u,
in v or in the tile slot always changes the bank. Over any 16 steps of a row, column, diagonal,
anti-diagonal, tile-slot or row-and-tile-slot walk, each bank receives exactly four fragments.

Write queues
^^^^^^^^^^^^

Each bank has a write queue of four slots. A slot holds one pixel, as a 10-bit key (word address and
byte), an 8-bit set mask and an 8-bit clear mask. Every cycle the oldest slot is written to the bank
under the byte mask of its set and clear bits. A write to a pixel that already has a slot merges
into it, except into the slot being written in that cycle, in which case the write takes a new
slot. Writes to one pixel in one cycle share a slot. Within a slot, clears apply before sets
(clear = clear | c, set = (set & ~c) | s), so a clear and a later grant's set of the same samples
leave the samples set. The grant set has the first claim on a new slot.

Release clears from R3 go first into the clear register, which holds up to two clears and passes
them to the write queues. While R3 holds, the write queues keep taking held clears as slots
free up, and R3 holds for at most 2 cycles for each word.

A bank's grants are held whenever its queue could be full in the next cycle. The test is that the
slots in use, less the slot written in this cycle, plus the grant set and the held clears of this
cycle, reach four. It comes from registered values only. A held waiter stays out of the select, and
an intake fragment of that bank is not granted and keeps its entry as a waiter. Four slots were
chosen from a model of the queues, in which three slots held grants on about 1% of cycles.

Read bypass
^^^^^^^^^^^

The bypass gives an intake fragment F the effect of every write that its read in I3 cannot see. The
writes are applied in this order:

1. The bank word read in I3.
2. The write-queue slot of F's pixel, including a slot written to the bank in I3.
3. The clear-register entries at F's pixel.
4. The set of the grant register in I3.
5. The R3 clears in I3.
6. The set of the grant register and the R3 clears in I4.

The set of the grant register and the R3 clears in I5 apply to F's entry and not to its decision.
If they unblock F, it becomes a waiter and is eligible in the next cycle.

Release table
~~~~~~~~~~~~~

The release table holds one 32-bit entry for each index. Index i sits in word i>>1, bits
32(i&1)+31 to 32(i&1). Bits 4:0 of an entry hold the tile slot, bits 11:5 the pixel and bits 19:12
the coverage. Bits 30:20 are spare and written as 0. Bit 31 is written as 0 in the frozen design
and holds the entry's parity after the parity ECO. The grant register writes the entry with a 32-bit write
mask, so the partner entry is untouched. The in-flight flags are flops, so a release needs no
second write.

Top
---

Staging
~~~~~~~

The west strip holds two group registers, staging A (the head) and staging B. In cycle 0 a lane
transfers when its ``frag_valid`` bit and ``frag_ready`` are high, and the ID rule is checked at
the port. A fragment whose ID[2:0] differs from {y[0], x[1:0]} breaks the rule. It is accepted and
counted, but it is never stored, dispatched or woken, and it sets the sticky status bit
``id_rule``. The other lanes are stored decoded by slice. The group goes into A when A empties in
the same cycle, and into B otherwise. B is always empty when a group arrives, because
``frag_ready`` is low whenever B is full.

Each cycle the intake queue of every slice takes up to two of A's remaining fragments for that
slice, in lane order, as its room allows. A group with at most two fragments for each slice and
room in the queues leaves A in one cycle. When A empties, B moves into A. ``frag_ready`` is a
``clk`` register loaded with the next cycle's value, which is high when B will be empty, the
synchronized ``rst_n`` is high, the core reset has been released and every slice has raised
``stat_init_done``. Nothing is ever dropped.

For example, when a group holds three fragments for one slice, two leave A in cycle 1 and the third
in cycle 2. A group that transfers in cycle 1 waits in B, and ``frag_ready`` is low in cycle 2
only.

Intake queues, dispatch and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has an intake queue of four entries behind A. Its room is four less the entries it
holds, plus one when the slice has a credit, because the head then leaves in the same cycle. When
the queue is empty and the slice has a credit, the first fragment goes straight into the dispatch
register. Each cycle every slice takes at most one fragment into its dispatch register, the head
of its queue, when it has a credit.

A slice has ``WQ_DEPTH`` credits at the top, held in a counter that resets to 32. One is spent per
dispatched fragment and one is returned by each wake of the slice, from the wake register one
cycle after ``gnt_valid``. A slice is therefore never handed more fragments than its wait queue
can hold. The flag that a credit is available is a register of its own, so a dispatch never waits
on the counter. The top's credit count must equal the slice's default ``WQ_DEPTH``, because the
slices are instantiated without a parameter override.

Release and wake lanes
~~~~~~~~~~~~~~~~~~~~~~

The east strip registers the release lanes and decodes each lane's slice from ID[2:0] into eight
valid bits for every slice (``rls_valid``). Only the decode sits before the register. All slices
share one 56-bit index bus (``rls_index``) that carries ID[9:3] of every lane along the spine. In
cycle 1, after the register, lanes of one cycle with the same ID are compared. The lowest lane goes
on, and the higher lanes are dropped and raise the release error event.

The east strip also holds the wake registers. Wake lane n is slice n's registered grant, with
``wake_id`` = {``gnt_index``, n}.

Register block
~~~~~~~~~~~~~~

The spine holds dispatch, the credit counters and the AHB register block with its synchronizers.
The register block has an ID register, a control register, a sticky write-one-to-clear status
register and counters of fragments accepted, fragments that waited and stalled cycles. The parity
status bit exists from the start and reads 0 until the release-table parity ECO.

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high, and the
address is decoded on ``ahb_haddr[11:2]``. ``ahb_hsize`` is ignored. A write uses ``ahb_hwdata``
at the end of its data phase, so a read that directly follows sees the new value. Read data comes
from a registered select and is 0 outside read data phases. A status event in the same ``hclk``
cycle as a write-one-to-clear of its bit leaves the bit set.

The counters live in the ``clk`` domain. ``FRAGMENTS`` counts accepted lanes, including those that
break the ID rule, ``WAITED`` counts the slices' ``stat_waited`` pulses and ``STALLS`` counts
cycles with any ``frag_valid`` high and ``frag_ready`` low. A counter changes 3 ``clk`` edges
after its event.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The requirements' 52% is the utilization of the floorplan. The floorplan stage sets the slice
outline from the scan netlist, so that its standard cells and the five macros fill 52% of a
near-square core (aspect ratio 0.9 to 1.1). The scan netlist of the frozen RTL at ``WQ_DEPTH`` 32
holds 30,781 standard cells of 4,099.5 um², which with the 1,357.7 um² of macros sets a core of
102.492 x 102.600 um (51.9% once rounded up to the site and row grid) and a die of 106.812 x
106.920 um. The estimate below was made from the first planned 23,000 cells, before the first
synthesis. It assumes that about one cell in five is a scan flop (``SDFHx1``, 1.35 x 0.27 um) and
that the other cells average 0.10 um², which gives 0.153 um² a cell.

.. csv-table:: Slice outline estimate
   :header: Item,Count,Area (um²)
   :widths: 50 15 35

   "``fakeregfile_128x64``, 8.36 x 33.6 um",4,"1,124"
   "``fakeregfile_64x64``, 8.36 x 28.0 um",1,234
   Standard cells at 0.153 um²,"23,000","3,519"
   Total,,"4,877"
   Core at 52% utilization,,"9,378 (96.8 um square)"

By this estimate the slice is about 97 um square. The built slice's core is 102.492 x 102.600 um.
The kit's abstract of each SRAM has its pins on its west side, at x = 0. Banks 0 and 1 are stacked
against the west edge, mirrored (MY) so that their pins face east into the core, and take 67.2 um
of the edge, centred in height. Banks 2 and 3 are stacked against the east edge in R0, so that their
pins face west into the core. The release table stands in R0 against the south edge at the centre,
with its pins facing west. Every macro sits flush with the core edge, because rows under 14 um wide
beside a macro get no tap cells. The standard cells fill the 85.8 um between the two bank columns.

All 115 signal and clock pins are on the north edge on M5. The clock pin is at the middle of the
edge, with the intake, status, scan and reset pins west of it and the grant, error and release pins
east of it. The pins are five M5 tracks (0.24 um) apart, with 25 tracks (1.2 um) between the clock
pin and the nearest pin on each side, so that they take about 30 um (42.828 to 72.108 um) of the
106.8 um edge.

Slice utilization
~~~~~~~~~~~~~~~~~

The floorplan's figure is the one held to 52%. Placement repair, the clock tree and timing repair
then add cells inside the same outline, and that growth is reported, not held to 52%. The table
gives the standard cells after each stage of the slice, counted by ``make layout-stages`` on the
clean run of commit 3e8f433, whose slice equals run 35. The floorplan stage removes the synthesis
buffers, so that placement can buffer the nets where they lie.

.. csv-table:: Slice standard cells by stage (clean run of commit 3e8f433)
   :header: Stage,Cells,Added,Area (um²),Cells and macros over the core,Cells over the core outside the macros
   :widths: 24 12 10 12 21 21

   Scan netlist,"30,781",,"4,099.5",51.9%,44.8%
   Floorplan (synthesis buffers removed),"27,400","-3,381","3,849.9",49.5%,42.0%
   "Global placement, repair","29,455","2,055","4,078.7",51.7%,44.5%
   Resizing,"29,718",263,"4,221.9",53.1%,46.1%
   "Clock tree, repair","34,304","4,586","4,642.0",57.1%,50.7%
   "Global route, repair","35,253",949,"4,738.7",58.0%,51.7%
   "Detailed route, finish","35,316",63,"4,747.1",58.1%,51.8%
   "Timing ECO, two rounds","35,413",97,"4,760.1",58.2%,52.0%

The routed slice is held to at most 65% of the core by standard cells and macros. The global placer
spreads the cells to a bin density of 62%, which this project takes as the routing's room in the
1,526 tap cells' rows. Standard cells and taps may therefore fill 62% of the 9,158.0 um² outside the
macros, which is 5,678 um², or 66.5% of the core with the macros. The parity ECO adds about 100 cells
and their repair buffers, about 40 um² or 0.4 points, so the bound is 66.1% and is rounded down to
65%. The frozen slice's routed 58.2% leaves 6.8 points. ``make layout-report`` checks both figures:
the floorplan's against 52% with a tolerance of 1 point (for the rounding to the grid), and the
routed one against 65%.

Top outline
~~~~~~~~~~~

The slices are placed in two rows of four. The south row is R0 and the north row MX, so both rows
face a horizontal spine with the same pin order. Columns are x[1:0] from west to east and rows are
y[0] from south to north, so slice n sits in column n[1:0] and row n[2]. The channels between the
columns are plain and at most 12 um wide. A west strip and an east strip at the die edges hold the
edge registers.

The channels are soft placement blockages, so they hold only the repair buffers of the wires that
cross them and the clock trunk's buffers. The margin strips under the south row and over the north
row have no rows except at the mouth of the centre channel. Logic that the placer had put at the
south pins crowded that mouth, and global route overflowed there.

The register block's flops are seeded in the spine at the mouth of the centre channel and are held
there through global placement. Without the seeds, the bus pins at the south edge drew the block and
its counters into the south strip and the channels, and the stall counter's carry chain crossed the
die.

.. csv-table:: Top outline estimate
   :header: Dimension,Make-up
   :widths: 50 50

   Width 455 um,"West strip 15.5, four slices of 97, three channels of 12, east strip 15.5"
   Height 225 um,Two slices of 97 and a 31 um spine

With the synthesized slice of 106.812 x 106.920 um the die is 495.504 x 250.560 um. The west strip
is 21.6 um, the channels 11.124 um, the spine 30.24 um and the east strip about 13 um.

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
give. The slice's views come with the mean clock latency of its registers, and once the top's own
registers are balanced, delay buffers ahead of each slice's clock pin bring that slice's registers
to within 10 ps of the top registers' mean arrival at SS, so that the port budgets hold whether
they count from the top's registers or from all of the block's.

``CTRL`` crosses to ``clk`` through ``rop_sync`` (two flops) as quasi-static levels, and its two
bits may arrive a cycle apart. Status events and counters cross to ``hclk`` through a toggle
request and acknowledge handshake with held data. The ``clk`` side loads the held data (three
status events, the AND of the slices' ``stat_init_done`` and the three counters) and toggles its
request whenever the request equals the synchronized acknowledge. Events that occur in the meantime
accumulate and go with the next request. The ``hclk`` side captures the data when the synchronized
request differs from its acknowledge, pulses the status set bits for one cycle and copies the
request into the acknowledge. A round trip takes about 10 to 12 ns, so a counter read in ``hclk``
is a few cycles old.

Clock gates, synchronizers and SRAMs are only used behind their wrappers (``rop_clock_gate``,
``rop_sync``, ``rop_sram_128x64``, ``rop_sram_64x64``).

Resets
------

Every flop resets synchronously, or has no reset where it holds plain data, because the kit's scan
flops have no asynchronous reset.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous and must stay low for at least 2 ``clk`` cycles. It is synchronized by two
plain flops in the ``clk`` domain. The first edge that sees the synchronized reset low loads 0 into
the ``frag_ready`` register and into the core reset register, which drives the top's core logic and
the slices' ``rst_n``. At the next edge every top register on the core reset takes its reset value,
so the west port refuses before the logic behind it is in reset. Each slice registers its
``rst_n`` once more inside, so its logic follows one edge later. Wakes can still appear until the
top's registers are reset.

The core reset stays asserted while the synchronized reset is low, and then until a registered
sample of the eight ``stat_init_done`` reads all zero. Each slice then clears its scoreboard in 128
cycles. ``frag_ready`` rises one edge after the registered ``stat_init_done`` reads all ones, about
136 cycles after ``rst_n`` rises. The release registers are held clear while the core reset is
asserted.

A core reset cancels every fragment ID. Every fragment accepted before ``frag_ready`` falls,
waiting or granted, is erased and never woken. The rasterizer frees all its IDs, and the shader
cluster abandons every fragment woken before the reset and sends no release for it. Releases that
arrive while the core logic is in reset are ignored. After the reset a release of an ID that is not
in flight is flagged and dropped.

A core reset alone leaves the AHB register block and the ``clk`` side of the status handshake as
they are, so ``STATUS`` and ``CTRL`` keep their values. The counters, which live in the ``clk``
domain, restart at zero.

AHB reset
~~~~~~~~~

``hresetn`` is asserted asynchronously and released synchronously with ``hclk``, as AHB defines it,
so the ``hclk`` domain uses it directly as its synchronous reset. The first AHB transfer after
``hresetn`` rises is taken. ``hresetn`` alone resets the register block (control, status and
counter snapshots) and the ``hclk`` side of the crossings. The ``clk`` side of the status and
counter handshake returns to idle through a synchronized copy of ``hresetn``. While that copy is
low, the request is held at 0 and pending events are dropped. Interlock traffic is not affected.

After ``hresetn`` rises, the ``hclk`` side takes no snapshot for 6 ``hclk`` cycles, so that it
never takes a request left over from before the reset. This holds while the ``clk`` period is at
most 1.33 times the ``hclk`` period, which is true at 850 and 400 MHz and in shift mode. Status
events that occur while the synchronized copy is low are lost, and the counters and ``init_done``
read 0 until the first snapshot after the reset arrives.

Test
----

Every flop is a muxed scan flop. The chains follow the clock domains and are stitched by placement
in the flow. There are four chains in each slice and, in the top, two ``clk`` chains and one
``hclk`` chain, 35 in all. No chain ends on a synchronizer's first stage. In the RTL every
``scan_out`` bit is tied low or passed from a slice's tied-low ``scan_out``.

Clock gates are the kit's ICG behind ``rop_clock_gate``, with the test enable on ``scan_en``. Each
wait-queue entry has one gate for its fixed fields and one for its state (dependency count, B and
the own-index flag). Each write-queue slot, each counter and each of staging A and B has its own
gate.

LVT is the first Vt and gives the flops and clock buffers. SLVT stays at most 35% of the cells.

Power grid
----------

The slices use M1 to M5 for signals and supply alike. Their grid ends in M5 straps, which are the
slice's supply pins and also cross the SRAMs' M4 supply stripes. The top routes signals on M2 to
M7, joins the slices' M5 straps with its own M6 straps, and ties those through M7 to an M8 and M9
mesh fed at its M9 pins.

The top's M5 straps reach over the first row beside each slice, whose rails were otherwise fed only
from the channels 107 um apart. The slice's abstract gives each of its supply straps in pieces of 5.4 um, the top's M6
pitch, because the top's drop analysis joins a block's current to the middle of each pin shape. With
whole straps, each slice's current entered the top's grid at a single row of crossings.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add.

.. csv-table::
   :header: Level,Share,At 0.63 V
   :widths: 30 20 50

   Slice,1.0%,6.3 mV
   Top,2.0%,12.6 mV

Sign-off judges power and the static drop at SS (0.63 V, 100 C), the corner at which the
requirements state their targets, at all four levels (``[power] corner`` in each sign-off
configuration). Sign-off adds 2.0 mW for each ``fakeregfile_128x64`` and 1.0 mW for each
``fakeregfile_64x64`` to the power that the models' Liberty gives them (4.7 mW an instance at SS).
Both are estimates; they put a slice's macro power at 32.6 mW at SS.

.. csv-table:: Power and static drop at SS, 0.63 V, 100 C (estimates on the abstract SRAM models)
   :header: Level,Power,Drop,Share,Runs
   :widths: 24 16 16 16 28

   ``rop_slice``,41.4 mW,4.84 mV,0.77%,"53, 57"
   ``rop_slice_eco``,41.5 mW,4.84 mV,0.77%,"54, 58"
   ``rop_top`` (eight slices at their own run's power),339.3 mW,4.48 mV,0.71%,"55, 59"
   ``rop_top_eco``,340.0 mW,4.49 mV,0.71%,"56, 60"

Size
----

The first synthesis mapped the slice, with the planned 40 wait-queue entries, to about 33,300
cells, against the 23,000 of the plan. ``WQ_DEPTH`` was therefore set to 32, the value in the
allowed range of 32 to 48 that is nearest the plan. The top came to about 12,500 cells of its own,
against 13,000. Nothing was padded and no function was cut.

The planned size is therefore the measured one. The frozen RTL maps to a slice of about 30,800 cells
(30,786 at ``WQ_DEPTH`` 32), a top of about 16,200 cells of its own (16,215) and a block of about
262,500 cells (8 x 30,786 + 16,215) at synthesis. The requirements' 23,000 cells a slice and
15,000 for the top were estimates made before the RTL. At ``WQ_DEPTH`` 32, the low end of its
range, the slice misses that estimate, and a smaller slice would need a wait queue below the allowed
range or a function cut. The limits lock 46,000 cells for the slice and 30,000 for the top, twice
the first estimates, and the sign-off's size check reads them at 1.5 times as a ceiling. That
ceiling is neither the planned size nor a miss.

.. csv-table:: Cells, plan against first synthesis
   :header: Unit,Plan (estimate),First synthesis
   :widths: 50 20 30

   "Wait queue at 40 entries, with two release clears a cycle","15,000","15,100"
   "Release queue, release pipeline and in-flight flags","2,500","10,100"
   "Scoreboard pipeline, write queues and bypass","3,000","7,300"
   "Intake, grant, initialization and test","2,500","800 (intake 500, grant 300, initialization in the scoreboard)"
   Slice at ``WQ_DEPTH`` 40,"23,000","33,300"
   "Slice at ``WQ_DEPTH`` 32, the flow's synthesis","23,000","29,416"
   "Top staging, intake queues and dispatch","7,000","12,200 (queues 8 x 1,200, dispatch 8 x 134, staging 1,535)"
   "Top edge registers, AHB block, synchronizers and counters","6,000","2,000"
   Top,"13,000","12,500 (16,215 in the flow's synthesis)"

The totals are mapped counts of the whole module. The unit figures come from synthesizing each
module alone and are estimates, so they need not add up to the totals. For the top they add up to
about 14,200.

The release queue explains most of the excess. Each cycle it tests eight release lanes against the
128 in-flight flags and the 128 pending bits, and its word FIFO takes up to eight writes a cycle.
Those eight-lane lookups and the eight-write-port FIFO cost about four times the planned figure.
The scoreboard, with its four write queues and the read bypass, accounts for most of the rest.
The wait queue is close to its estimate and remains the largest unit. Most of it is the compare
network, in which every entry compares its tile slot, pixel and coverage with the intake fragment,
the grant broadcast and two release clears every cycle. That network scales with the depth, which
is why ``WQ_DEPTH`` is the setting that brings the slice closest to the plan.

The depth sets the stall rate under overlapping coverage and not the peak throughput. In the
testbench's ``overlap`` run the stall rate is 0.563 at 32 entries, against 0.537 at 40.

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
- Eligibility and the oldest-eligible select, closing on the grant broadcast to the 32 entries.
- The eight-way release set and the oldest-first select.

Per-slice port budgets
----------------------

The slice is hardened alone, so its ports need budgets that split each slice-to-top path between
the levels. They started at 70% of the cycle outside for ``rls_`` and ``gnt_`` and 60% for the rest,
and were then set from the top placement, where the arrival at each slice pin was measured against
its budget. The outside share belongs to the top.

.. csv-table::
   :header: Slice ports,Outside share,"Outside (of 1,176 ps)","Inside, after 35 ps",Arrival in the top placement
   :widths: 22 14 18 18 28

   "``rls_``, ``gnt_``",70%,823 ps,318 ps,"``rls_index`` 696 ps, ``rls_valid`` 780 ps"
   ``rst_n``,70%,823 ps,318 ps,
   ``scan_in``,80%,941 ps,200 ps,905 ps
   "``in_``, ``scan_en``",60%,706 ps,435 ps,"``in_`` 382 ps, ``scan_en`` 672 ps"
   "``err_``, ``stat_``, ``scan_out``",60%,706 ps,435 ps,

The release and grant ports get the larger outside share because their registers in the top sit in
the east strip, up to about 380 um from the farthest slice's pins, while the top places each slice's
dispatch register near its slice. The slice registers these ports at its edge, so its inside share
covers little more than a pin buffer and a flop. The reset and scan inputs come from registers or
ports at the south edge, so they too get more time outside. ``scan_en`` has the least margin, 34 ps
in the top.

Release-table parity ECO
------------------------

After sign-off the release table takes parity on every entry, checked on every read, as the
requirements, section ECO, ask. The change is taken as an ECO on the signed-off layouts, so the
frozen RTL, scripts and databases stay as they are, and the slice outline, pins and macro placement
are kept in all eight instances.

Rule
~~~~

The grant register writes bit 31 of the entry so that the 32 bits of the entry and the 7-bit index
together hold an odd number of ones. Taking the index in flags a read of the wrong word whenever an
odd number of address bits are wrong, and an entry read as all zeros or all ones at every index with
an even number of ones. At an index with an odd number of ones, those two words pass.

A release read checks exactly the entries that R3 retires and that come from the table. An entry
that R3 takes from the grant register's forward path is not checked, because the table's copy is
the old one, and an entry that R3 does not retire is not checked, because it may never have been
written since power-up. The check is made once, in the cycle in which R3 applies its clears.

On a failing check ``err_parity`` rises in the next cycle and stays high until the slice's core
reset. From that cycle the slice's ``gnt_valid`` output is held low, so no fragment is woken on
ordering state that may be wrong. The slice's credits then run out and ``frag_ready`` falls. The
release itself is applied as read, so the slice's internal state is not trusted until the core
reset, which erases it. The release table needs no clear, because every entry is written with its
parity at its grant before a release can read it. After a scan operation a core reset is needed
before traffic, as for every other flop.

The top is unchanged. It ORs the eight ``err_parity`` outputs into the status event of
``STATUS.parity_error``. Since ``err_parity`` is a level, every status snapshot sets the bit again
while any slice holds an error, so a write-one-to-clear clears it for good only after the core
reset, and an AHB reset does not lose it.

.. csv-table:: Parity ECO cells
   :header: Unit,Change
   :widths: 30 70

   Grant register,"Bit 31 of the write data of both halves: NOT XOR of the index and the 20 entry bits"
   Release queue,"Check of each half (NOT XOR of the word, the half and 32 read bits), qualified by the retire and forward flags and ``consume``, and the held ``err_parity`` flop"
   Slice,"``gnt_valid`` gated with ``err_parity``"

Layout ECO
~~~~~~~~~~

The patched RTL is synthesized with the frozen flow's script. The new logic's fan-in cones are
copied into the signed-off slice database, found by the names of registers, macro pins and ports,
and the fill is removed. The new cells are placed with every existing cell locked, the changed nets
are routed, timing is repaired on every path through a net whose load changed, and fill and GDS
follow. The new flop is a scan flop stitched into a slice chain. The top then takes the new slice
views on its signed-off database and is repaired only where the new arcs need it. Each level has an
ECO sign-off configuration with the frozen limits and a ``[frozen]`` table against its signed-off
database.

The top opens its signed-off layout from that layout's DEF on the new slice abstract, so that the
slice master in its database carries the ECO slice's obstructions. It first checks that the new
abstract has the signed-off abstract's outline and pin shapes. A changed slice output whose edge at
a top load comes within 5% of the kit's 320 ps slew limit gets a buffer at the slice pin, since the
slice's own driver is signed off and the top's wire to the status OR tree is long.

ECO targets
~~~~~~~~~~~

Each ECO configuration states the ECO's targets as goals on the sign-off figures. No start cell may
be moved, removed or resized at either level, since every existing cell stays locked and repair uses
new cells only. The slice adds at most 600 cells, the cone stage's own limit (the plan's logic is
about 100 cells before its repair buffers), and reroutes at most 1,000 nets. The top adds at most one
buffer for each of its 16 changed slice outputs (``err_parity`` and ``gnt_valid`` of eight slices)
and reroutes at most two nets for each.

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

Two Murphi models check the ordering protocol. You run them with ``make model`` (the Debian
package rumur). They are not part of CI, and each check must finish within five minutes or it fails.

The message model holds the messages intake, grant, release, wake, ID reuse and repeated release
between the rasterizer, one slice and the shader cluster, at four indices in two release-table words,
one pixel and two samples. A message that a state does not expect is an error. A second size runs
three indices on two pixels. The pipeline model steps the slice cycle by cycle, with the intake stages
I3 to I5, the release stages R2 and R3, the wait queue, one scoreboard word with its write queue and
read bypass, and the release table with two entries a word, at three indices, two wait-queue entries,
two release lanes, one pixel and two samples. A second size uses three samples with single-sample
coverage, which is the smallest size at which the R2 hazard can be reached.

Both models check that no sample is held by two granted fragments, that no fragment is granted while an
older overlapping fragment is live, that a release reads the data of the fragment it releases, and
that the slice cannot deadlock. The message model checks liveness directly. The pipeline model instead
runs, from every reachable state, a continuation with no intake in which every woken fragment is
released at once, and the slice must be empty within 24 cycles.

The variants that must fail are searched on one thread, because with several threads the first
error found can differ between runs (the variant without the release update of the decision also
breaks the invariant that every blocking sample is held). The counts below are those of ``make
model`` on the models with the slice's decision rule.

.. csv-table:: Model checks (``make model``)
   :header: Check,Size,States,Result

   messages,"4 indices, 1 pixel, 2 samples","130,456",no error
   messages with two pixels,"3 indices, 2 pixels","337,544",no error
   messages without the own-index test,as above,"9,293",release-table entry overwritten (R2)
   pipeline,"3 indices, 2 entries, 2 lanes","913,509",no error
   pipeline with three samples,"3 samples, 1 lane, 1 entry","786,861",no error
   pipeline without grant updates of I3 to I5,as pipeline,77,slice does not drain (R1)
   pipeline without the release update of the decision,as pipeline,"2,763",slice does not drain (R1)
   pipeline without the own-index test,as three samples,"61,977",release-table entry overwritten (R2)
   pipeline without the mask of granted entries,as pipeline,77,grant of a fragment that is not waiting (R12)

Each counterexample is a directed case in ``tests/cases``, written in block-port cycles with the
wake cycles that the pipeline model predicts. The testbench replays every case that
``tests/cases/index.txt`` names in its run ``cases``. The sign-off takes at most twelve runs, so it
runs ``cases`` after ``protocol`` in one simulation (``+test=protocol,cases``). You replay a single
file with ``+test=cases +case=FILE``. The block is reset before each case. Cycles count ``clk``
cycles at the ports as in Pipeline, from cycle 0 of the case, so a fragment that transfers in cycle 0
with nothing ahead of it is woken in cycle 7, and a waiter whose blocker is released in cycle 8 is
woken in cycle 14.

.. csv-table:: Case lines at the ports
   :header: Line,Meaning in cycle c
   :widths: 35 65

   ``c intake id= tile= x= y= cov=``,"The fragment transfers on the west port. The intakes of one cycle form one group, on lanes 0 upward in the order of the lines."
   ``c release id=``,"``rel_valid`` is high with the ID, on lanes 0 upward in the order of the lines."
   ``c expect wake id=``,``wake_valid`` is high with the ID in exactly cycle c.
   ``c expect end``,"No fragment waits, no release has been dropped and no fragment has broken the ID rule (``STATUS`` reads 0x100 after the end)."

A case fails on a transfer in another cycle, on an expected wake that comes in another cycle or not
at all, and on any wake that it does not list, up to the ``STATUS`` read after its end. A case file
that cannot be read and a line that the testbench does not parse fail the run. A simulation cannot
list a folder, so ``make case-index``, which is part of ``make ci``, fails when a case file is
missing from the index. ``make case-check-negative`` shows the replay failing on a case with a wrong
wake cycle.

The first replay failed on ``r1_release_at_decision`` at line 7. The pipeline model then let the R3
clears of a cycle reach the I5 decision of that cycle, so it woke ID 0x010 in cycle 13, ahead of the
older waiter 0x008, while the block woke it in cycle 15, after 0x008. The slice does not take those
clears into its decision (see Read bypass), which keeps release to wake at the 6 cycles of Pipeline.
A trial slice that took them woke fragments 5 cycles after their release and failed the bench's
reference model in 9 of its 12 runs. The cause was therefore the model, which now takes the clears
of the decision cycle into the entry that the fragment takes and into the decision only when
``DECISION_SEES_RELEASE`` is set, as it is not by default. Under that rule 0x010 becomes a waiter, and the
oldest-eligible select takes 0x008 first, so the case now expects 0x010 in cycle 15. The same
hazards are driven by the bench runs ``latency`` (R1 and R12) and ``reuse`` (R2).
The models also showed the following, which this specification takes up.

- The mask of the entry granted in the previous cycle is not needed once the select sees the entry
  valid flags, and the plan's mask of two cycles costs a fragment that takes a just-freed entry one
  cycle, against the bound of one cycle for each older eligible waiter. The slice therefore masks
  only the grant register.
- The R2 hazard needs the old release-table word to wait at least four cycles after its release is
  accepted, with three disjoint sample sets live at once.
- The own-index clause for a release that is selected but not yet applied is not needed when the
  release-table write happens in the grant cycle and its read is registered. The slice keeps it, since
  it clears the pending bit only when R3 applies the clears.

The models leave out the top, reset and initialization, parity, timing of the write-queue drain (a
free input), more than one scoreboard word, repeated releases after the first cycle in the pipeline
model (the message model covers them), and the latency bounds. They model the plan's dependency row,
entries taken at the decision and pending bits cleared at the select, while the slice keeps a
dependency count, takes its entry in I3 and clears pending bits in R3. Those differences are rows A1,
A3 and A5 of the design review, and the bench covers them.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``make xcheck`` simulates ``rop_top`` in Icarus, whose values have four states. Both resets are held
for 8 ``clk`` cycles and released, and once ``frag_ready`` is high on every lane, ``frag_ready``,
``wake_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` may not be unknown in any cycle of the next
1,000 ``clk`` cycles, nor ``ahb_hrdata`` from the data phase of a ``STATUS`` read on. ``make
xcheck-eco`` runs the same check on the patched RTL of the parity ECO. Both use the two plain SRAM
models in ``scripts/xcheck``, which leave every word unknown until it is written, as a macro does,
and which have no bit-flip hook, unlike the bench's models in ``models/``.

The reset check drives no fragments, so on its own it cannot show that the plain models read and
write as the macros do. ``make xcheck-models``, which ``make xcheck`` runs first and ``make ci``
runs too, therefore builds the top-level testbench in Verilator with the two plain models in place
of the bench's own, and runs ``workload``, ``overlap``, ``latency``, ``reset_core``, ``reset_ahb``,
``ahb``, ``protocol``, ``reuse`` and ``cases`` one by one. Each must end in ``BENCH PASS`` with no
``ERROR`` line, so every ready, wake and register read at the ports of ``rop_top`` is compared with
the reference model. The run ``parity`` is left out, because it flips a stored bit through the hook
that only the bench's models have. The bench over the plain models runs on the frozen RTL only; the
patched RTL's reset check uses the same two model files.

``make xcheck-models-negative``, which ``make ci`` runs, applies each of eleven one-line faults to a
copy of one plain model (the list in ``scripts/xcheck/models.sh``) and builds one bench for all of
them: each model there is a wrapper that holds the plain model and every faulty copy of it side by
side on the same inputs, and passes on the read data of the one that the plusarg ``xcheck_bad``
selects. The check passes only when the plain selection passes all nine runs and a bench run fails
on each fault, not when the build fails. ``XCHECK_MODELS_BAD`` builds the bench over a single faulty
model instead.

.. csv-table:: One-line faults in the plain SRAM models
   :header: Fault,Models,Change,Outcome
   :widths: 16 16 38 30

   ``wen``,both,the write happens when ``wen_in`` is low,a bench run fails
   ``ren``,both,the read happens when ``ren_in`` is low,a bench run fails
   ``keep``,both,the write keeps the masked bits instead of the unmasked ones,a bench run fails
   ``data``,64x64,the write stores its data bits outside the mask too,a bench run fails
   ``raddr``,both,the read returns the word at the write address,a bench run fails
   ``rclk``,both,the read takes its word on the falling clock edge,a bench run fails
   ``data``,128x64,the write stores its data bits outside the mask too,no output of ``rop_top`` changes
   ``wclk``,both,the write happens on the falling clock edge,no output of ``rop_top`` changes

No input at the ports of ``rop_top`` can show the last three, for the following reasons, which rest
on reading the RTL and not on a proof by a tool.

- ``data_128x64``: a scoreboard bank's write data is a write-queue slot's set bits and its mask the
  slot's set or clear bits, both shifted to the same byte lane (Write queues), and the clear after
  reset writes zeros under a full mask. No data bit therefore lies outside the mask.
- ``wclk_128x64``: a write on the falling edge is seen by a read of the same word in the same cycle,
  which otherwise returns the old word. The read keeps only the byte of its own pixel (Scoreboard).
  A write to another byte of the word does not reach it, and the slot that writes the same byte is
  in the queue in that cycle and so in the read's snapshot (Read bypass), which sets and clears the
  same samples again. Applying the same set and clear twice gives the byte that applying them once
  gives.
- ``wclk_64x64``: a release-table read of the word that the grant register writes in the same cycle
  takes the written half from the grant entry carried into R3 beside the read (Release queue), and the write
  mask leaves the other half unchanged, so R3 sees the same entries either way.

A fault that stores the words as ``bit`` instead of ``logic``, so that every word starts at 0 in
Icarus, leaves the reset check's result as it was, and Verilator, which has two states, cannot tell
the two storage types apart. In the frozen RTL no port shows an unwritten word either way: the slice
clears every scoreboard word after reset before it reads one, and it uses a release-table entry only
for a pending release, whose grant wrote it. The reset check therefore does not show that its models
start unknown.
