Surviving mutants
=================

The sign-off mutation check draws 30 mutants over all modules, and three of them survived the twelve bench runs of the frozen design: numbers 7, 8 and 29. Each was applied by hand to a scratch copy of the RTL and the bench was built from it with the sign-off's own command line (Verilator ``--timing`` with the same warnings, defines and ``--x-initial unique``), so that a new case could be seen to fail on the mutated copy and to pass on the unchanged one. The RTL itself is not changed.

Mutant 7 is now caught by a new case in the statistics run. Mutants 8 and 29 stay survivors, for the reasons given below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Case and run
     - Mutated copy
   * - 7
     - ``rtl/mmu_statistics.sv:61``, bit 2 of ``drain_pointer`` inverted in the rotation of ``u_transmit_stats``
     - case g, ``+test=statistics``
     - caught, 2 errors
   * - 8
     - ``rtl/mmu_ingress.sv:164``, ``rst_n`` stuck at 0 in the enable of ``u_e1_gate``
     - none
     - no output differs
   * - 29
     - ``rtl/mmu_queue_head.sv:101``, ``bank_free`` of queue 15 stuck at 1
     - none
     - not separable by the specification

Mutant 7: transmit counter drain
--------------------------------

A transmit update that meets a low-half counter read in the same cycle cannot use the counter memory, so it waits in a pending entry beside the memory (25 bits per queue). The entry is written back in the next cycle that has neither a read nor an update, by a drain that picks the first flagged queue at or after ``drain_pointer``. The mutant rotates the flags by ``drain_pointer ^ 4`` but still adds ``drain_pointer`` to the result, so the drain lands four queues away from the flagged one, finds no flag there, and never fires. The pending entry is then cleared only by a later update of the same queue that meets no read. Reads add the pending sum, so every value read stays right until the entry wraps at 2^25 bytes and that much is lost.

Case g (statistics run) makes every dequeue of queue 22 (port 2, class 6) meet a low-half read of TRANSMIT_BYTES. The bench raises deq_ready only at an edge where it also presents such a read, with the next request a read as well, so each transmit update lands on the read taken one edge later. Packets of 16,383 bytes are sent between the reads, three reads per packet, until more than 2^25 + 4 x 16,383 bytes have left the queue. The cycles that carry a packet request are free counter slots, so the unchanged design drains the entry there. The case then waits 40 cycles and reads both halves. The rule it relies on is in the Balingen-MMU interface specification, section Statistics: a read includes every update made 16 edges before it, and the high half returns the value latched by the low-half read. The bench also counts the dequeues that were not followed by a read, and fails the scenario if there is one.

::

  test statistics: 2057 dequeues of queue 22 met a low-half read, 0 did not, 33699831 bytes
  BENCH FAIL [statistics] edge 17198, 19106978: high half read at 0000016d returned 000000, latched 000004
  BENCH FAIL [statistics] edge 17517, 19461387: high half read at 0000016d returned 000000, latched 000004

The first failure is the case's own read, and the second is the register sweep of the quiet-point check that follows. On the unchanged RTL the case passes, and the statistics run grows from about 10 us to 20 us of simulated time.

Mutant 8: E1 field gate
-----------------------

The enable of the E1 clock gate is ``e0_valid || !rst_n``. With ``rst_n`` stuck at 0 the gate is always open, so the E1 fields (queue, class, VC pair, lossless flag and cell count, and the fields that only travel with the request) are loaded from the E0 register at every edge instead of only after a request has moved into E0. This makes no difference outside reset. The E0 register changes only at an edge that takes a request, and E0 is then valid in the next cycle, so both versions load the new value at the same edge and hold it until the next request. In reset both versions load zeros into the fields that have a reset, and the travelling fields load from E0 in both. The only state that differs is therefore the reset group of E1, from the release of reset until the first request reaches E0. The unchanged design holds zeros there, and the mutant holds the fields of the last request taken before the reset, which can be a request presented at the edge where the reset asserted.

No output can show this. In that window every request counter is still zero, and no release is valid, so the E1 fields only decide which entry the admission loop carries along. The loop keeps ``current_depth``, ``current_packets``, ``current_reserve``, ``current_headroom`` and ``current_lossless`` equal to the entries of the queue and pair held at E2 in every cycle, whichever queue and pair that is, and it writes an entry only for a packet at E2 or for a dequeue or release notice. The entries thus evolve the same in both versions. When the first request reaches E1 it is loaded there in both, and at the next edge E2, the thresholds (shifted by that request's class exponent) and the limits of its pair are all computed from it. Its decision, the response, the post to the store and the drop update are the same. Between requests the decision outputs differ, but the response register loads only for a request at E2, and the post and drop fields load only for a packet at E2.

Three checks support this. The twelve sign-off runs and five further seeds of the random run were simulated with the original and the mutated copy side by side on the same inputs, comparing every output at each falling clock edge, and no sample differed. A random stress bench (not part of the project) drove 400,000 cycles of random requests, releases, credit messages and deq_ready with a core reset every 12 to 3,000 cycles at random phases, for three seeds with 731 to 814 resets each, and again found no difference. The same stress bench does find a difference at once (41,629 samples) in a copy whose enq_ready rises one cycle later after reset, which shows that the window after reset is compared. The sign-off's own equivalence proof gives up on this mutant within its time limit, and no longer proof was run.

Mutant 29: blocked bank of queue 15
-----------------------------------

A queue is eligible for the pick only when the bank of its next descriptor has fewer than three writes waiting (``bank_blocked``), because the bank refuses a refill read at that level. With ``bank_free`` stuck at 1, queue 15 (port 1, class 7) may be picked while that bank is blocked. Its refill read is then refused if the bank is still at the level two cycles later, the queue repeats the read through the first-refill offer, and its next packet leaves some cycles later. The descriptor read, the order of the queue, the deficit, the credit and the port count are unchanged, so the mutant changes only the cycle in which queue 15's packets leave relative to those of other queues.

The specification does not fix that cycle. It defines a queue as eligible once it holds a packet whose descriptor has reached the scheduler, and says nothing of the banks except as a reason for enq_ready to fall. It also gives no rule from which a test at the ports could place queue 15's next descriptor in a chosen bank at a chosen cycle. Under the strict and deficit rules of the Balingen-MMU interface specification, section Dequeue, the mutant serves queue 15 in cycles where the unchanged design serves another class of port 1, which those rules do not forbid. The only rules that could tell the versions apart are the throughput figures, and the mutant loses time only when the bank is still at its level three cycles after the eligibility decision, at the read. A bank held at its level that long delays the unchanged design as well. A scratch bench gave these figures for 6,000 cycles each:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Unchanged RTL
     - Mutant 29
   * - Queues 0, 8, 16 and 24 (lossless class 0) and queue 15, class 7 strict, 64 to 1,024 bytes
     - 5,991 dequeues, 1,211 of queue 15
     - 5,986 dequeues, 1,241 of queue 15
   * - Queue 15 alone, held descriptors released for one bank at a time, the bank changing every 32 cycles
     - longest gap 5 cycles (twice)
     - longest gap 4 cycles
   * - As above, the bank changing every 64 cycles
     - longest gap 32 cycles
     - longest gap 32 cycles

In the twelve sign-off runs and five further random seeds, the side-by-side simulation showed no output difference at all. The mutant therefore stays a survivor. It needs a test that knows the bank of each descriptor, which only an internal check can give.

Results
-------

After the change the sign-off was run with ``--only design,bench`` and then with ``--only mutants,coverage`` (4 threads, 9.5 minutes). The figures before are those of the frozen design's sign-off, except the simulation time, which comes from a bench run of the unchanged files on the same machine (the frozen sign-off gave 15.4 s, and the figure varies with the load).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
   * - Simulation time of all runs (sign-off figure ``rtl_simulation_s``)
     - 16.2 s
     - 17.8 s
   * - Mutants caught, all modules (at least 26)
     - 27 of 30, survivors 7, 8, 29
     - 28 of 30, survivors 8, 29
   * - Mutants caught, control logic (at least 14)
     - 20 of 20
     - 20 of 20
   * - Line and branch coverage
     - 1,118 of 1,126 and 458 of 461
     - 1,118 of 1,126 and 458 of 461

Findings outside the mutants
----------------------------

While looking for a sequence that blocks a bank, the scratch bench tripped the assertion ``post queue overflow`` (``mmu_post_queue.sv:77``) on the unchanged RTL, in every variant tried. The traffic was legal: packet requests at full rate to all 32 queues (64 to 1,024 bytes, up to 12 queued in each), deq_ready held at 1, and releases held back and then sent for one bank at a time, for 4 or 10 cycles in each 16. A probe in the scratch copy showed that bank's write queue held full while the post queue grew by one each cycle. store_stall rises once the count for the next cycle exceeds 2, that is at 3, and six posts can still follow, so the queue needs nine places and has eight. This breaks the rule of the Balingen-MMU interface specification, section Enqueue ready, that every request transferred while enq_ready is 1 is accepted.

The same bench showed queue 15, backlogged alone with deq_ready held at 1, waiting up to 32 cycles between dequeues on the unchanged RTL when one bank took releases for 64 cycles in a row. The specification states that a single queue is served at least once every five cycles without a condition on the banks.

Post-queue overflow: case and fix
---------------------------------

The store run now holds a directed case for it. It keeps about 48 descriptors of bank 3 at egress, steers the tails of all 24 drop-eligible queues into bank 3, releases the held descriptors one per cycle so that bank 3's write queue stays at its high-water mark, and then sends one packet to each of the 24 queues. Every post then waits behind bank 3, and the post queue grows by one entry each cycle. The case checks that it built this state (24 tails in the bank, at least 40 descriptors held, every burst packet from bank 3, enq_ready low at least once) and that every admitted packet leaves exactly once and in order. On the RTL of the freeze it fails::

  [49234000] %Error: mmu_post_queue.sv:77: Assertion failed in balingen_mmu_tb.dut.u_desc_store.u_post_queue: post queue overflow

With the assertion removed from a scratch copy, the lost descriptor shows at the ports::

  BENCH FAIL [store] edge 44370: queue 12 dequeued with nothing admitted (word 3031200000000000)

Two fixes were tried on scratch copies. A post queue of nine entries alone does not fix it, because the stall level follows the depth and rises to four, so ten places would be needed. Setting the stall one entry earlier, at two waiting entries, fixes it: the queue then peaks at exactly eight of eight, all twelve runs pass, and the workload stays at 1,000 enqueues and 1,000 dequeues per 1,000 cycles. The RTL takes that fix, one line in the descriptor store, after the freeze. The store run grows by about 3% in cycles.

The specification's claim that a single queue is served at least once every five cycles now states its condition: no bank held at its write queue's high-water mark.

Drop counters' pending entries
------------------------------

The ECN revision's sign-off draws its own set of mutants. Besides mutants 8 and 29, one more survived there, also in base logic: ``rtl/mmu_statistics.sv:117``, the term ``rmw_issue && rmw_queue == QUEUE_W'(q)`` inverted in ``entry_enable`` of ``u_drop_stats.g_pending[2]``, the clock-gate enable of queue 2's pending entry in the drop counters. On a scratch copy of the base RTL with this change, the bench as it was before case i failed only in the random runs with seeds 1 and 3, with one error each, and the statistics run passed.

With the term inverted, the entry's gate is open in every cycle except those that write queue 2's counter. A drop of queue 2 that lands in the same cycle as a low-half read of a drop counter is still stored in the entry. The next edge clears the flag again unless that cycle updates queue 2, so the drop is lost. If the next cycle does update queue 2, the gate stays shut, so the entry is merged into that update but not cleared, and the next free cycle drains it into the counter a second time. A displaced drop of any other queue is also copied into the entry for one cycle, and a low-half read of DROP_BYTES[2] in that cycle adds those bytes. Every one of these effects needs a drop and a low-half read of the drop counters in the same cycle, which only random traffic produced, and rarely for queue 2.

Case i, at the end of the statistics run after case g, produces them for every queue. A dropped packet's update reaches the counters in the same cycle as a configuration read taken three edges after the packet. With egress stalled, the case sends back-to-back requests in groups of four, one group for each queue q in each of two passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Requests for queue q
     - Unchanged design
   * - Merge
     - drop, drop, low half of q - 1, low half of q + 1
     - The first drop meets the read of q + 1 and waits in the entry. The second drop, one edge later, merges the entry and clears it.
   * - Drain
     - drop, low half of q - 1, high half of q - 1, low half of q
     - The drop meets the read of its own counter and waits in the entry until a cycle with no low-half read or update drains it. The next group's read of q sees it while it waits.

The drop-eligible queues (classes 2 to 7) drop for shared cells, because POOL_CELLS is set to the lossless allowance plus 8 cells. The lossless queues drop as overruns (reason 4) from source port 3, whose two VCs are first filled, reserve and headroom, by four admitted packets. The packet lengths differ between the passes, so that a doubled drop in one pass and a lost drop in the other cannot cancel out. After 20 idle cycles the case reads both halves of every drop counter, and each must then equal the drops exactly. This uses the rule of the Balingen-MMU interface specification, section Statistics, that a read includes every update made 16 edges before it. The bench records the edge at which each request is taken, and the scenario fails unless every queue had two drops meet a low-half read and one drop merged at the next edge. That check was seen to fail on a scratch bench whose merge pass read the high half of q + 1 instead.

On the mutated copy (the mutation on ``u_drop_stats`` only, through a parameter) the statistics run fails::

  BENCH FAIL [statistics] edge 17654, 19613594:     DROP_BYTES[2] low half 000041 fits no value between 0 and 0
  BENCH FAIL [statistics] edge 17661, 19621371:     DROP_BYTES[2] low half 006e6a fits no value between 0 and 18844
  BENCH FAIL [statistics] edge 17786, 19760246:     DROP_BYTES[2] low half 00939c fits no value between 18844 and 28366
  BENCH FAIL [statistics] edge 17788, 19762468:     DROP_BYTES[2] went back from 28366 to 28266
  test statistics: 64 drops met a low-half read, 32 were merged by the next drop, 0 landed elsewhere
  BENCH FAIL [statistics] edge 17931, 19921341:     DROP_BYTES[2] low half 006e6a fits no value between 28366 and 28366

The first line is the read of queue 2 that met queue 1's displaced drop (65 bytes) and added it. The second and third show the merge pass's first drop of queue 2 counted twice (9,422 bytes), and the fourth the drain pass's drop (9,522 bytes) lost. The last is the full read after the idle stretch, 100 bytes short. The same lines appear in the ECN revision's statistics run on its RTL with the same change, 122 edges later. A further scratch copy chose the mutated queue at run time: with each of the 32 queues in turn the statistics run failed, in case i for all queues but queue 30, which the earlier drop-counter case already catches.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Statistics run on the mutated copy
     - passes
     - fails, 5 errors in case i
   * - Base bench runs passing, unchanged RTL
     - 12 of 12
     - 12 of 12
   * - Simulated time of the statistics run
     - 19.58 us
     - 20.01 us
   * - Simulated time of all 12 runs
     - 200.99 us
     - 201.42 us
   * - ECN bench runs passing (patch applied to the new bench)
     - 12 of 12
     - 12 of 12

The ECN revision's mutant check (``signoff run signoff/balingen_mmu_ecn.toml --only mutants``, 4 threads, 10 minutes) was run on the new bench. It now catches this mutant in the statistics run. Leaving out the mutants found equivalent, 20 of 20 in the control draw and 28 of 30 in the full draw are caught. The two survivors are mutants 8 and 29 above, which the ECN draw numbers 9 and 30.

The case adds about 390 cycles to the statistics run, 0.43 us of simulated time and 0.2% of the base bench's total. The sign-off's simulation time (``rtl_simulation_s``) was measured while the machine was loaded beyond its 15 cores, so it varied by more than the case costs. Run back to back, the base bench gave 16.8 s and 15.4 s before and 17.2 s and 18.9 s after, and the ECN bench gave 29.7 s and 29.0 s before and 31.4 s and 27.4 s after. The sign-offs with ``--only design,bench`` gave 18.0 s for the base revision and 35.7 s for the ECN revision, the latter at the heaviest load.

Low-power revision
------------------

The low-power revision's whole sign-off with ``--record`` (commit e5b7027) drew its own mutants on the revision's RTL. In the full draw 28 of 30 are caught, and the two survivors are the two that survive in every configuration: the E1 gate's reset term (mmu_ingress.sv line 164) and queue 15's blocked-bank test (mmu_queue_head.sv line 102). One mutant was set aside (a pending flag stuck at 1 in the drop statistics' increment gate enable). In the control draw 19 of 20 are caught, against a bar of 14.

The control draw's survivor, mutant 107, inverts the reset term in the enable of a lossless VC use gate that the revision adds (mmu_admission.sv line 484), so the gate opens in every cycle out of reset and follows its registered enable in reset. The use counts behind it load their next value from the reserve and headroom entries, so a gate held open loads the same value that the exact enable would. In reset, the registered enable (``used_enable``, set by the synchronized reset) is 1 from the first edge of the reset, and the synchronized reset lasts at least two edges, so the counts still load their reset value at the second. No stimulus at the ports can shorten the synchronized reset, so no test at the ports can tell the mutant apart, and the bench patch adds no case for it.
