ECN revision testbench
======================

The ECN revision is checked by the base testbench and reference model with the patch ``eco/ecn/02-bench.patch``, which ``make REVISION=ecn source`` applies after the RTL patch. The patch adds the ECN part of the reference model, the ECN cases of the bench and the new run list. It was written from the Balingen-MMU interface specification (sections ECN marking, Configuration registers, Dequeue and Resets) and not from the RTL.

Reference model
---------------

The model package imports a new package, ``mmu_ecn_model_pkg``, which holds the ECN registers, the generator and the marking rule. Every decided packet takes r from the generator in request order, whether admitted or dropped, while configuration and malformed requests take none. A core reset restores the register defaults, clears ECN_MARKED and reseeds the generator to 0xACE1. The mark of an admitted packet is decided from its queue's depth before the packet, by the same visibility rule as the admission checks. It is kept with the packet and compared bit for bit with deq_data bit 63 when the packet is dequeued. Reads of the ECN registers and of ECN_MARKED are predicted exactly as of the request's decision slot, and BLOCK_ID is expected to read 0x0B1002.

The model is checked against the specification's own figures. At the start of every run the bench compares the model's first four values of r with 0xE1, 0xE4, 0x55 and 0xDD. The admission run also counts, for ten slopes and for x from 0 to 300, the values of r that rule 4 marks, and compares each count with the closed form min(256, ceil(256 x / S)).

Bench
-----

The ECN cases are in ``tb/ecn_bench.svh``, which the bench class includes. The base bench calls it from four lines: the include, the ECN register reads added to every quiet-point check, the start of a run and the ECN cases after the base test. Two plusargs give a run its ECN work:

* ``+marking=PROFILE`` writes a set of thresholds at power-up and again after every core reset, so that the base test runs with marking on.
* ``+ecn=CASE,...`` runs ECN cases after the base test, each starting from a quiet point.

With ``+revision=base`` the model expects the base revision (BLOCK_ID 0x0B1001, no ECN registers, no marks). You can use it to run the ECN bench on the base RTL.

.. list-table:: Marking profiles
   :header-rows: 1

   * - Profile
     - Settings of class c
     - Runs
   * - ramp
     - ECN_MIN c, ECN_MAX 32 + 8c, slope 2 (ECN_MAX - ECN_MIN), so the probability reaches 1/2 just below ECN_MAX; every class enabled
     - scheduler, credit, statistics, core_reset, mac_reset
   * - workload
     - ECN_MIN 6, ECN_MAX 36, slope 60; every class enabled
     - workload
   * - classes
     - odd classes always marked (ECN_MIN = ECN_MAX = 0), even classes ECN_MIN 0, ECN_MAX 6, slope 24; every class enabled
     - store
   * - random
     - random thresholds, slopes and enable bits, with a random ECN write about every 150 cycles of traffic and a read of an ECN address about every 300
     - random, seeds 1 to 4

The admission run keeps the register defaults until its ECN cases, so that its first quiet-point check reads them.

ECN cases
---------

.. list-table::
   :header-rows: 1

   * - Case (run)
     - What it checks
     - Figures of the sign-off run
   * - registers (admission)
     - Every address from 0x2FE to 0x321 written with random data and read in the next request, then all ones, all zeros and the defaults. This checks the widths of 13, 13, 16 and 8 bits, the read-only ECN_MARKED and the unlisted neighbours.
     - exact reads
   * - sweep (admission)
     - Six queues filled from empty one packet at a time, with egress stalled. The bench sorts each packet's depth into "never", "always" or "ramp" by the rule, and compares the model's mark for the first two. The settings are a disabled class with ECN_MIN = ECN_MAX = 0, a ramp from 16 to 40 cells in 1-cell and 3-cell steps, ECN_MAX 10 below ECN_MIN 30, ECN_MIN = ECN_MAX = 20, and slope 0.
     - 122 never and 135 always marked, 6 of 31 ramp packets marked
   * - writes (admission)
     - A write to ECN_MAX, ECN_ENABLE, ECN_MIN or ECN_SLOPE of class 6 is followed at once by a class 6 packet, 32 times, with values that change its mark. Then six writes to the registers of classes 5 and 7, which must leave class 6 alone, and four pairs of a marked packet followed by a read of ECN_MARKED. The case ends with 2,000 cycles of traffic with a random ECN write every 12 cycles.
     - 38 packets right after an ECN write, 32 of them marked otherwise under the old value
   * - ramp (admission)
     - One queue held at a fixed depth: each new packet follows one dequeue, so every decision sees ECN_MIN + x. For 320 packets at x = 32 and at x = 60 (ECN_MIN 10, slope 100), the mark count is compared exactly with the model, and with 320 N(x) / 256 within four standard deviations.
     - 111 marked (102.5 +- 33.4) and 201 marked (192.5 +- 35.0)
   * - lossless (credit)
     - Lossless class 0 on a ramp from 8 to 40 cells and class 1 always marked, filled within credit, then an overrun of VC 1 of source 3 with marking on.
     - 9 never, 40 always and 8 of 31 ramp packets marked, overruns unmarked and uncounted
   * - drops (statistics)
     - With every class always marked, drops of reasons 1 to 5 between admitted packets and reads of ECN_MARKED. Then 32 packets marked exactly when their depth exceeds r (ECN_MIN 0, slope 256), each followed by a lossless overrun, a descriptor-threshold drop, a malformed request or a write and a read, so that a generator step missed or added anywhere moves every later mark.
     - 24 of 24 admitted packets marked among drops of reasons 1 to 5 (7, 5, 1, 1, 6); 15 of 32 marked between 16 decided drops
   * - deep (statistics)
     - A lossless VC with an allowance of 8,190 cells fills one queue to 8,128 cells (ECN_MIN 4000, ECN_MAX 8000, slope 65535). Dropped packets between the deep ones steer r, so that each deep packet on the ramp either needs the 17th bit of the rule-4 sum or is marked.
     - 33 decisions that a 16-bit sum would mark otherwise, 1,853 steering drops
   * - store (store)
     - Packets to an empty queue, each dequeued right behind its enqueue, with ECN_ENABLE toggled before each, then back-to-back packets marked by depth. Bank bursts from a core reset then put posts of classes 5 and 6 behind refills in the write queues, with only class 6 marked, the other way round from the profile's bursts in the base part of the run. Last comes one queue with its refill in flight, under random ECN_ENABLE writes.
     - 729 of 1,664 packets marked
   * - core_reset (core_reset)
     - Two core resets in traffic with marking on. The first request after each is held through the reset and taken in the first cycle that enq_ready allows: a read of ECN_MARKED the first time, writes of class 5's thresholds and enable followed by a marked packet the second. After each reset, 1,000 cycles of traffic check the reseeded generator.
     - first request taken 9 cycles after the reset; 1,522 and 1,560 decisions on the ramp after the two resets
   * - saturate (workload)
     - After the measured window, every packet is marked at full rate until ECN_MARKED reaches 65,535. ECN_MARKED is read every fourth cycle over the last 4,096 marks and for 40 reads at the limit.
     - 65,535 after 65,653 marks

Every run also compares each dequeued mark and each ECN register read with the model. The mac_reset run marks through MAC resets, which must leave the generator alone, and the workload run prints its FIGURE lines with marking on.

Results
-------

``signoff run signoff/balingen_mmu_ecn.toml --only design,bench`` on the ECN RTL (01-rtl.patch) passed with all 12 runs ending in BENCH PASS::

  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  figures: bench_enqueue_per_kcycle=1000 bench_dequeue_per_kcycle=1000 bench_rsp_latency_max=3

The simulation times below are those that sign-off reports for each run (Verilator's wall time). The machine was shared with other sign-off jobs, so they vary by about a third between runs. The base bench on the base RTL was measured first, at a lighter load. The first complete ECN run was of the patch before its last two changes (the saturation case's loop and one message). The final patch was run on the base testbench as it stood at the time, which by then held a new, unfinished base case in the store run (see below).

.. list-table:: Simulation time per run (s)
   :header-rows: 1

   * - Run
     - Base bench, base RTL
     - ECN bench, first complete run
     - ECN bench, final patch
   * - workload (+ saturate)
     - 0.89
     - 7.50
     - 9.41
   * - admission
     - 0.90
     - 2.31
     - 3.01
   * - store
     - 4.84
     - 6.04
     - stopped, see below (passes after the store fix)
   * - scheduler
     - 1.17
     - 1.78
     - 1.90
   * - credit
     - 1.24
     - 1.59
     - 1.48
   * - statistics
     - 0.75
     - 2.72
     - 2.83
   * - core_reset
     - 0.73
     - 2.13
     - 2.33
   * - mac_reset
     - 1.02
     - 1.13
     - 1.14
   * - random, seeds 1 to 4
     - 0.97, 1.31, 1.31, 0.98
     - 1.31, 1.57, 1.52, 1.51
     - 1.72, 1.96, 1.81, 1.98
   * - total (rtl_simulation_s)
     - 15.9
     - 28.9
     - 27.1 without store

The saturation case costs about 65,000 cycles, more than half the workload run. It is the only way to reach the limit of ECN_MARKED, because one packet can be marked per cycle at most.

With the final patch, the store run first stopped in the base case that holds 48 descriptors of bank 3 (``post queue overflow``, the assertion at mmu_post_queue.sv line 77), on the ECN RTL as on the base RTL, because that case was written to show a fault of the descriptor store. After the descriptor store's fix (the post-queue stall one entry earlier), ``signoff run signoff/balingen_mmu_ecn.toml --only lock,design,bench`` passed all 12 runs of the final patch, store included, in 28.4 s of simulation, with 1,000 enqueues and 1,000 dequeues per 1,000 cycles and a response latency of 3 cycles.

``--only coverage,mutants`` on the same configuration passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Bar
   * - lines
     - 99.5% (1,164 of 1,170)
     - 90%
   * - branches
     - 99.6% (477 of 479)
     - 90%
   * - mutants, all modules
     - 28 of 30 caught, 2 more proved equivalent
     - 26 of 30
   * - mutants, control logic
     - 19 of 20 caught, 1 more proved equivalent
     - 14 of 20

It took 103 s for coverage and 369 s for mutants, on the first complete version of the patch. Four of the drawn mutants were in ECN logic (the ECN_MAX write decode and its clock-gate enable, the ramp comparison, the select of ECN_MARKED reads), and all four were caught. The three survivors are in base logic. Two of them are the survivors of the base revision's sign-off: the E1 clock gate held open during reset, and queue 15's blocked-bank test stuck at 1. The third inverts the read-modify-write term in the clock-gate enable of queue 2's pending entry in the drop statistics. That entry holds a drop-counter update displaced by a counter read, and no run made the difference visible. A directed drop-counter case, the counterpart of case g that the base bench has for the transmit counters, would test it. That is base statistics, so it is not in this patch. The coverage and mutant run could not be repeated on the final patch, because with the base case above a run fails with no mutant on.

Faults
------

A check must be seen to fail. The ECN bench was run on the base RTL, and on scratch copies of the ECN RTL with one fault each (not part of the project).

On the base RTL the ECN bench fails all 12 runs (BLOCK_ID, the ECN registers and the marks). With ``+revision=base`` the six runs without ECN cases pass (scheduler, mac_reset, random seeds 1 to 4), and the six with ECN cases fail in those cases.

.. list-table:: Faults in the ECN RTL
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - generator reseeded only at the first reset
     - core_reset, random seeds 1 and 3
   * - generator also steps on configuration writes
     - all 12
   * - seed 0xACE3
     - all 12
   * - ramp compared with >= instead of >
     - 11 (all but random seed 4)
   * - ECN_MIN compared with > instead of >=
     - 10
   * - an ECN_MAX write also reaches the neighbouring class
     - 11 (all but workload)
   * - ECN_ENABLE written one cycle late
     - admission, store, core_reset, random seed 2
   * - mark lost in the write-queue forwarding
     - workload, store (the ECN case itself included), random seed 4
   * - mark lost in the bank read
     - all 12
   * - mark lost in the head cache
     - all 12
   * - lossless classes never marked
     - 10
   * - ECN_MARKED counts the E2 mark in every cycle, posted or not
     - all 12
   * - ECN_MARKED wraps instead of saturating
     - workload
   * - ECN_MARKED kept through later core resets
     - store, core_reset, random seeds 1 and 3

The ECN store case first missed the forwarding fault. In its own bank bursts only class 7 was marked, and an instrumented copy showed that the words forwarded from the write queue are the posts of classes 5 and 6. It now starts its bursts from a core reset with only class 6 marked, the other way round from the profile's bursts in the base part of the run, and catches the fault with 25 errors.

Specification notes
-------------------

These points of the interface specification needed a reading. The bench follows the rules of the section ECN marking where a table row says less.

* The ECN_MAX row reads "depth in cells from which class c is always marked". That holds only when ECN_MAX >= ECN_MIN and the class is enabled. With ECN_MAX below ECN_MIN, rule 3 keeps every packet below ECN_MIN unmarked, and marking starts at ECN_MIN with probability 1 ("at or above both" in the text). The sweep case checks ECN_MAX 10 with ECN_MIN 30.
* The ECN_MIN row reads "below which class c is never marked". A packet at exactly ECN_MIN is never marked either, when ECN_MAX > ECN_MIN, because rule 4 needs depth > ECN_MIN + ... and N(0) = 0.
* "To reach probability p at ECN_MAX, set ECN_SLOPE to (ECN_MAX - ECN_MIN) / p". At ECN_MAX itself the probability is 1. p is approached just below ECN_MAX, where N(ECN_MAX - 1 - ECN_MIN) / 256 is about p - 1/ECN_SLOPE. With the defaults (64, 512, 4480) that is 26/256 at 511 cells and 1 at 512.
* "The depth compared is ... the same value that check 1 under Admission compares". Check 1 is made only for drop-eligible packets. For lossless packets the bench takes depth[q] under the same visibility rule (earlier decisions, and releases and dequeues of earlier edges).
* The first four values of r (0xE1, 0xE4, 0x55, 0xDD) and the closed form of N(x) agree with the generator and rule 4 as specified. The model checks both, so no fault was found there.

Not checked
-----------

* Gate-level simulation of the ECN bench (sign-off's gatesim) was not run.
* Marks show r only where a decision falls on the ramp. The generator's values are checked directly in the model only, and in the RTL through the marks.
* The statistical check covers two depths of one class, 320 packets each. The random runs mark only 2 to 6% of their admitted packets (100 to 262 marks per run).
* Saturation is checked for ECN_MARKED only, in the workload run. The other saturating 16-bit counters are base registers and stay as the base bench leaves them.
* The scenario checks (for example 28 or more of 38 packets changed by the write before them, or 30 or more steered decisions in the deep case) hold for the runs' seeds, and are reported as scenario failures if other traffic ever moves them.
* The fault copies and the instrumented copy of the RTL were scratch work outside the repository.
