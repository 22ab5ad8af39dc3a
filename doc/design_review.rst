=============
Design review
=============

The interlock's plan was reviewed before any design work by reviewers who had no part in it and
who had only the requirements and the plan. They worked concrete cases through it and reported the
faults they could show. Rows R1 to R12 come from the first review. Rows S1 to S3 come from a second
review of the plan with those fixes in place. Every fix is part of the specification and the
interface specification.

Rows A1 to A5 cover the changes to the architecture that were made while the RTL was written. Each
names the failing case that the change must not introduce, the argument why it cannot happen, and
the run that covers it. Where an earlier fix was changed by them, its row says so.

Rows E1 to E12 come from the review of the release-table parity ECO's plan, by a reviewer who had
only the requirements, this specification, the interface specification and the ECO plan. The
reviewer also worked these cases and found no fault: a partner entry never written since reset, a
release served from the grant register's forward path, R3 holding its read data, a core reset in
mid-traffic with the table not cleared, an event and a write-one-to-clear in the same ``hclk``
cycle, two releases in one word, back-to-back reads of one word, a write to the word in the same
or the previous cycle, index reuse under a backlog, and dropped releases.

The last column names the testbench run (``workload``, ``overlap``, ``latency``, ``reset_core``,
``reset_ahb``, ``ahb``, ``protocol``, ``reuse``, ``parity``, ``group3``), the Murphi model (the
message model or the pipeline model) or the sign-off check that covers the fix.

.. csv-table::
   :header: Id,Severity,Failing case,Fix,Covered by
   :widths: 5 9 36 34 16

   R1,Serious,"Two fragments of one pixel arrive back to back. The younger records the older in D while the older is still in the pipeline, and the older's grant clears D only in waiters. The younger then waits forever and its pixel, the slice's credits and the block hang. A release whose table data lands in a fragment's decision cycle leaves a B sample in the new entry that nothing clears.","Every grant and release update applies in the same cycle to the waiters, to the entry being written and to the fragments in I3 to I5. A D bit that names a fragment in the pipeline is resolved when that fragment is granted or takes its entry. The RTL takes every entry in I3 and keeps D as a count (A1, A3).","Pipeline model, ``overlap``, ``latency``"
   R2,Serious,"Eight releases reach one slice and index 9 is served last. Its ID is legally reused two cycles later, granted at intake and written over entry 9. The old release then reads the new entry, frees the new fragment's samples, leaves the old samples set and flags the new fragment's own release.","The own-index test also holds back an intake grant. It counts pending bits set in the same cycle and releases between their select and their table read. The RTL keeps the pending bit set until the table data is applied, which covers that window (A5).","Message model, pipeline model, ``reuse``"
   R3,Serious,"At eight fragments a cycle a slice receives one release a cycle on average and can retire one. With random release order the backlog is a random walk without drift, about 60 to 75 after 10,000 cycles, and latency and reused IDs suffer.","Each cycle the release queue reads one release-table word and retires both entries when both are pending, so service exceeds arrivals while a backlog exists. The wait queue and scoreboard take two clears a cycle. The rasterizer allocates a slice's indices in order.","``workload`` (8.0 fragments a cycle, largest backlog), ``latency`` (eight releases to one slice)"
   R4,Serious,"With a round-robin release select, releases of indices 1 and 100 arrive together and 2, 3 and 4 follow one a cycle. The pointer serves 2 to 99 before 100, which wakes about 100 cycles late.","Releases are served oldest first by release-table word, so a release waits at most one cycle for each word queued ahead of it when it arrived. The interface specification states that bound.","``latency`` (burst followed by steady releases)"
   R5,Serious,"Two primitives share a quad, so one group hits slices 0, 1, 4 and 5 twice each and the next hits 2, 3, 6 and 7 twice. With one dispatch a slice a cycle each group takes two cycles, which is 4 fragments a cycle on non-overlapping coverage.","An intake queue for each slice takes up to two of a group's fragments a cycle.","``workload`` (stacked and shared quads)"
   R6,Serious,"A vertical bar 4 pixels wide, or one 4x2 block in successive tile slots, sends every fragment of a slice to one bank. That bank needs a set and a clear each cycle from one write port, so its write queue grows until a write is dropped or the slice runs at half rate.","The bank is a hash of x, y and tile-slot bits. Write queues merge writes to a word they hold. A full queue holds grants to its bank and the release select and never drops a write. The RTL merges per pixel (A2).","``workload`` (row, column, diagonal and tile-slot walks)"
   R7,Serious,"An unblocked fragment loses its decision cycle to an older waiter, goes through the wait queue and, with one-cycle-old eligibility, wakes 9 cycles after intake. Three waiters unblocked by one release wake up to 8 cycles after it.","A fragment that loses the grant enters the select in the next cycle, so each older eligible waiter costs one cycle. A second grant port was not taken, because the release table and banks have one write port and no design bounds every fragment under unlimited contention. The limits apply to the fixed latencies, and the contention delay is a stated and checked bound.","``latency`` (with and without contending waiters)"
   R8,Serious,"With a synchronized ``hresetn`` the AHB flops are still in reset when the first address phase after reset is sampled, so that write is lost while OKAY is returned. When ``rst_n`` falls, ``frag_ready`` stays high through the synchronizer and up to three groups are accepted and discarded.","``hresetn`` is the ``hclk`` domain's synchronous reset as it is, and only its copy into ``clk`` is synchronized. The original fix for ``frag_ready``, gating it with the ``rst_n`` pin, was replaced by the fix of S2, and groups accepted before ``frag_ready`` falls are cancelled under S3.","``reset_ahb``, ``reset_core``"
   R9,Minor,"The same ID on two lanes of one cycle, or again in the next cycle, passes the in-flight test and clears the fragment's samples twice without a flag.","The in-flight flag drops when a release is accepted. Lanes of one cycle are compared, and repeats are flagged and dropped.","``protocol``"
   R10,Minor,"A fragment whose ID[2:0] is not its pixel's slice is dispatched by pixel and overwrites another fragment's entry. The wrong ID is woken, the slot's samples stay set and the slice hangs.","Such a fragment is not dispatched and never woken, and it sets the sticky status bit ``id_rule``.","``protocol``"
   R11,Serious,"Slice supply straps on M6 put M6 in every slice layout, outside the slice's M1 to M5, and take M6 from the top over three quarters of the die.","The slice grid ends in M5 straps, which are the slice's supply pins, and the top joins them from M6. The slice limits fix the top supply layer at M5.","Slice sign-off routing check"
   R12,Serious,"With one-cycle-old eligibility, the waiter granted at the end of cycle t is still eligible in the register loaded in t and is granted again in t+1. Its ID is woken twice and its credit returned twice, after which the top can overfill the wait queue.","The registered eligibility is masked with the entries granted in the current and the previous cycle. In the RTL an entry granted in one cycle is already invalid in the next cycle's eligibility, so the mask needs only the entry in the grant register.","Pipeline model, ``overlap`` (back-to-back grants from the wait queue)"
   S1,Serious,"Three lanes of one group hit pixels of one slice, for example one pixel covered by three primitives. The slice takes two a cycle, so the group cannot leave its single staging register in one cycle, and the group accepted in that cycle has nowhere to go.","A second group register B takes the group accepted while A drains, and ``frag_ready`` is held low until B is empty. Nothing is dropped.","``group3``"
   S2,Serious,"``frag_ready`` gated by the asynchronous ``rst_n`` pin can change inside the rasterizer's setup window. After a short reset pulse it also rises again before the synchronized reset has acted, so groups are accepted into logic that is about to be reset.","``frag_ready`` comes only from a ``clk`` register, which the synchronized reset clears first. The rest of the core logic is reset one cycle later and held in reset until every slice's ``stat_init_done`` is low.","``reset_core``"
   S3,Serious,"The ID rules do not say what happens to IDs in flight at a core reset. The rasterizer can keep IDs that are never woken, and the shader cluster can release fragments that the reset erased, which are flagged as false releases or, after reuse, free a new fragment's samples.","A core reset cancels every ID. The rasterizer frees all its IDs, and the shader cluster abandons the fragments woken before the reset and sends no release for them. Releases during the reset are ignored.","``reset_core``"
   A1,Serious,"The dependency row D is replaced by a count per entry. The count breaks if a grant reaches an entry that did not count the granted fragment. The count then drops too early or wraps, and the younger fragment is granted while an older overlapping one still waits.","In I3 the count takes every valid entry at the same tile slot and pixel with overlapping coverage, including the fragments in I4 and I5, which hold entries from I3. A fragment is never granted while an older overlapping fragment holds an entry, because its own count includes that fragment. Every entry that a grant reaches is therefore younger and counted it. A fragment granted before F reaches I3 has already left the queue, so F neither counts it nor sees its grant, and its set reaches F through the scoreboard bypass.","``overlap``, ``latency``. The pipeline model checks the row form, not the count."
   A2,Serious,"Write queues merge per pixel, with four slots a bank. A grant set and two release clears reach one bank in one cycle while its queue is nearly full. A write without a slot is lost, and a set that waits belongs to a fragment that is already being woken.","A bank's grants are held whenever its queue could be full in the next cycle, counting the slots in use, less the one written, plus the grant set and the held clears, from registered values. The grant set therefore always finds a slot, and the held fragment keeps its entry. Release clears wait in the clear register, and R3 takes new clears only when every held clear fits. Otherwise R3 holds and R2 selects nothing. Writes to one pixel in one cycle share a slot, clears before the set. Slots of whole words were not taken, because they cost 2,048 flops and put the slice above 46,000 cells.","``workload`` (row, column, diagonal and tile-slot walks), ``overlap``"
   A3,Serious,"Every fragment takes its wait-queue entry in I3 instead of at its decision, so the fragments in I3 to I5 hold entries too. If the credits against ``WQ_DEPTH`` counted only waiters, a fragment could reach I3 with no entry free and overwrite one.","A credit is spent at dispatch and returned from the wake register, one cycle after ``gnt_valid``, while the entry is freed at the end of the decision cycle. Every fragment that holds an entry therefore holds a credit, and the ``WQ_DEPTH`` credits of a slice guarantee a free entry in I3.","``overlap`` (wait queue filled under overlapping coverage), ``workload``. The pipeline model takes entries at the decision."
   A4,Serious,"A release is accepted up to 3 cycles before the wake of its fragment, so a release can race its own wake. It reaches R2 in the cycle in which the grant register writes the fragment's release-table entry. If it were dropped, the fragment's samples would stay set. If it read the table in that cycle, it would get the previous entry, because the read does not see a write in the same cycle, and clear the wrong samples.","The in-flight test also accepts the index in the grant register, and the acceptance wins over the grant's setting of the in-flight flag. When the release's word is selected in that cycle, the grant's entry is carried into R3 and used in place of the read data, so the release clears exactly the new fragment's samples. A release that arrives earlier finds the index neither in flight nor in the grant register and is dropped and flagged.","``protocol`` (releases 0 to 4 cycles before the wake)"
   A5,Serious,"Pending bits clear when R3 applies the clears, not at the select. The review case R2 falls in the window between the select and the application of the table data, which is longer while R3 holds for a full write queue. If the index were free from the select, a new fragment with that index could be granted, woken and released inside the window. The old release's retirement would then clear the new release's pending bit, and the new fragment's samples would never be freed.","The own-index test reads the pending bit, which stays set until R3 applies the clears, so no fragment with that index is granted in the window. A waiter that failed the test keeps its own-index flag until the release of its index retires. The table read itself is not disturbed by a later write, because the read data is held while R3 waits.","``reuse``. The message model serves a word in one step. The pipeline model clears the pending bit at the select and tests the window as a separate term."
   E1,Serious,"The release goes on after a parity error. A flipped coverage bit clears a sample that another fragment still holds, and its waiter is woken two cycles after the check, long before software can see ``STATUS``.","The slice stops waking fragments from the cycle after a failing check until its core reset: ``gnt_valid`` is gated with ``err_parity``, off the grant loop. Credits then run out and ``frag_ready`` falls. A wake in the two cycles before the check may still go out, and a fault that returns after every reset means the block must be taken out of service.","ECO bench runs ``parity``, ``parity_cases``"
   E2,Serious,"``err_parity`` as a pulse: an AHB reset clears ``STATUS.parity_error`` while the corrupted core state stays, and software never learns of the error.","``err_parity`` is held from the cycle after the failing check until the slice's core reset, so every status snapshot sets the bit again.","ECO bench run ``parity``"
   E3,Minor,"With a pulse, a write-one-to-clear before the core reset can be followed by a late event, and one after the block restarts can erase a new error.","With the held level of E2 the bit cannot be cleared for good until the core reset has removed the error, and a new error sets it again.","ECO bench run ``parity``"
   E4,Minor,"If the check's qualifiers were true with R3 empty or unknown after reset, ``err_parity`` would fire in idle cycles or be unknown.","No change. The check is qualified by ``consume``, which needs the reset R3 valid flag, and that flag drops in the cycle the clears apply.","ECO four-state check, ECO bench run ``parity_reset``"
   E5,Minor,"The new logic loads the grant register's fields (grant loop), ``consume`` and a clock leaf, not only the release-table read data, so existing paths can lose slack.","The layout ECO repairs every path through a net whose load changed, and the run record gives the slack of the slice's loops before and after.","ECO sign-off timing at both levels"
   E6,Minor,"Taking the changed cones into the routed database has no method: gate names differ from a new synthesis, and the filled rows have no free sites.","The ECO script copies the new logic's fan-in cones, found by register, macro and port names, removes the fill before placement, and sign-off's equivalence check compares the result with the patched RTL's synthesis.","ECO sign-off equivalence, ``frozen``"
   E7,Minor,"An unscanned new flop breaks full scan.","The new flop is a scan flop stitched into a slice chain, and the scan-shift simulations read the new chain length.","ECO ``make scanshift-slice``, ``make scanshift-top``"
   E8,Minor,"The documents lack the port timing of ``err_parity``, which entries are checked and when an injected error is seen. A flip of a coverage bit in mid-traffic hangs a pixel, so a bench run that goes on after the error cannot pass.","The interface specification gives the rule and its cycles. Each injection in the bench ends with a core reset, after which traffic is checked again.","ECO bench runs ``parity``, ``parity_cases``"
   E9,Minor,"The top is said to be both unchanged and repaired, and the plan has no sign-off for the ECO.","The top's RTL is unchanged. Its layout takes the new slice views in an ECO stage of its own, and both levels have an ECO sign-off configuration with the frozen limits, a ``[frozen]`` table, flat timing and the own checks.","ECO sign-off at both levels"
   E10,Serious,"Even parity over the 20 data bits passes an all-zero word and a read of the wrong word.","Bit 31 gives odd parity over the 32-bit entry and its 7-bit index, so a read of the wrong word with an odd number of address bits wrong is flagged, and so is an all-zero or all-one word at every index with an even number of ones (at the other indices those two words still pass).","ECO bench run ``parity_cases``"
   E11,Minor,"The new flop's reset source is unclear, and after a scan operation the in-flight flags hold shifted data, so reads of unwritten entries could flag.","The new flop takes the slice's registered core reset like every other flop. A core reset must follow any scan operation before traffic.","ECO four-state check"
   E12,Minor,"The documents still say that 12 bits are spare and that ``err_parity`` is tied low, and they do not give the entry's field order.","The specification and the interface specification give the entry layout and the ECO's rule once.","Documents"
