Balingen-MMU interface
======================

Balingen-MMU admits or drops the packet descriptors that the ingress pipeline offers, queues the admitted ones in 32 queues (four egress ports of eight classes), hands them to egress one per cycle, and frees them when egress releases their cells. The cells themselves are kept by the neighboring buffer block, so the block sees only descriptors. This document gives every port, field and register, and the outcome wherever two requests meet on one counter, queue or memory word. The packages and the testbench use the same names.

Clocks and transfers
--------------------

All ports except the credit ports are on ``core_clk``. The credit ports are on ``mac_clk``, which is asynchronous to ``core_clk``. A transfer on a valid/ready port happens at a rising edge at which both valid and ready are 1. The response, release and credit channels have no ready: a transfer happens at every edge at which valid is 1, and the receiver must take it.

In the rules below an *edge* is a rising edge of ``core_clk``, counted from an arbitrary origin, and "the request taken at edge k" is the enqueue transfer at edge k.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 900 MHz (1 GHz in the 1 GHz grade)
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - mac_clk
     - in
     - 1
     -
     - MAC clock, 805.66 MHz
   * - mac_rst_n
     - in
     - 1
     - async
     - MAC domain reset, active low
   * - enq_valid, enq_ready, enq_data
     - in, out, in
     - 1, 1, 96
     - core_clk
     - enqueue requests and configuration packets
   * - rsp_valid, rsp_data
     - out
     - 1, 24
     - core_clk
     - admit/drop response or configuration answer
   * - deq_valid, deq_ready, deq_data
     - out, in, out
     - 1, 1, 64
     - core_clk
     - dequeued descriptors
   * - rel_valid, rel_data
     - in
     - 1, 32
     - core_clk
     - descriptor release from egress
   * - crd_in_valid, crd_in_data
     - in
     - 1, 32
     - mac_clk
     - credit messages from the link partners
   * - crd_out_valid, crd_out_data
     - out
     - 1, 32
     - mac_clk
     - credit messages to the link partners
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 12, 12
     - shift clock
     - scan; hold scan_en at 0 in functional mode

Every data input and output is registered next to its pin. ``enq_ready``, ``rsp_valid``, ``deq_valid`` and ``crd_out_valid`` are 0 while their domain's reset is asserted; they fall combinationally when the reset pin falls, not at the next edge.

Queues, classes and virtual channels
------------------------------------

A queue number is ``{port, class}`` (port in bits 4:3). Classes 0 to ``LOSSLESS_VCS-1`` are lossless, and class ``c`` of a port uses virtual channel (VC) ``c`` on that port's link, in both directions. The remaining classes are drop-eligible. ``LOSSLESS_VCS`` is 2 in this revision, set at the first synthesis as the value that puts the block nearest its planned size. A cell is 256 bytes, and a packet of ``length`` bytes holds ``ceil(length / 256)`` cells (1 to 64).

Each port's link partner is both upstream (it sends packets that ingress offers on the enqueue port with that ``source_port``) and downstream (it receives the packets that egress sends on that egress port).

Enqueue request (enq_data)
--------------------------

Bits 95:94 give the request type: 00 packet, 01 configuration write, 10 configuration read, 11 malformed.

.. list-table:: Packet request
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:94
     - kind
     - 00
   * - 93:92
     - port
     - egress port
   * - 91:89
     - class_id
     - class
   * - 88:87
     - source_port
     - port whose link partner sent the packet
   * - 86:73
     - length
     - bytes, 1 to 16,383; 0 is malformed
   * - 72:57
     - pointer
     - first cell in the buffer, carried to egress
   * - 56:44
     - tag
     - carried to egress
   * - 43:40
     - spare
     - ignored
   * - 39:24
     - request_id
     - returned in the response
   * - 23:0
     - ignored
     -

.. list-table:: Configuration request
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:94
     - kind
     - 01 write, 10 read
   * - 93:82
     - address
     - register address
   * - 81:58
     - data
     - write data, ignored on a read
   * - 57:0
     - ignored
     -

Response (rsp_data)
-------------------

Every enqueue transfer gets exactly one response, in request order, exactly three edges later: the request taken at edge k is answered with ``rsp_valid`` = 1 in the cycle that follows edge k+3. ``rsp_valid`` is 0 in every other cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Packet response (bit 23 = 0)
     - Configuration response (bit 23 = 1)
   * - 23
     - 0
     - 1
   * - 22
     - admit: 1 admitted, 0 dropped
     - data bit 22
   * - 21:19
     - reason (table below)
     - data bits 21:19
   * - 18:17
     - charge: 0 shared, 1 reserve, 2 headroom (0 when dropped)
     - data bits 18:17
   * - 16
     - 0
     - data bit 16
   * - 15:0
     - request_id of the request
     - data bits 15:0

A configuration read returns the register in bits 22:0 (zero-extended). A configuration write returns all zeros in bits 22:0. A malformed request (kind 11, or a packet of length 0) is answered as a dropped packet with reason 5 and its request_id (bits 39:24, as in a packet), and changes no state except the malformed-request counter.

.. list-table:: Drop reasons
   :header-rows: 1

   * - Code
     - Reason
   * - 0
     - admitted
   * - 1
     - cell threshold (drop-eligible)
   * - 2
     - descriptor threshold (drop-eligible)
   * - 3
     - not enough shared cells for the packet (drop-eligible)
   * - 4
     - lossless overrun: the packet does not fit in the VC's reserve and headroom together
   * - 5
     - malformed request

Admission
---------

The block keeps these counters, all cleared by a core reset:

.. list-table::
   :header-rows: 1

   * - Counter
     - Meaning
   * - depth[q]
     - cells of queue q admitted and not yet dequeued
   * - packets[q]
     - packets of queue q admitted and not yet dequeued
   * - shared_cells_used
     - cells of drop-eligible packets admitted and not yet released
   * - shared_descriptors_used
     - drop-eligible packets admitted and not yet released
   * - reserve_used[s][v]
     - cells charged to the reserve of VC v of source port s, not yet released
   * - headroom_used[s][v]
     - cells charged to the headroom of VC v of source port s, not yet released

With ``R`` the sum over all 4 x LOSSLESS_VCS (source port, VC) pairs of ``VC_RESERVE + VC_HEADROOM`` (the lossless allowance, kept back in full):

* shared_free_cells = max(0, POOL_CELLS - R - shared_cells_used)
* shared_free_descriptors = max(0, 2016 - R - shared_descriptors_used)

R must not exceed POOL_CELLS.

The descriptors for the whole allowance are kept back while shared_descriptors_used <= 2016 - R, which the drop-eligible packets' check 2 keeps once it holds. It does not hold while R exceeds 2,016, or after R has been raised while drop-eligible packets hold more than 2,016 - R descriptors. The block then sends no upstream total on crd_out until it holds again, so the partner gets no credit that the store can't back.

A drop-eligible packet of queue q, class c, ``cells`` cells, is admitted when all of these hold, and is checked in this order for the reason:

1. depth[q] < (shared_free_cells >> CLASS_EXPONENT[c]), else reason 1;
2. packets[q] < (shared_free_descriptors >> CLASS_EXPONENT[c]), else reason 2;
3. cells <= shared_free_cells, else reason 3.

An admitted drop-eligible packet adds ``cells`` to depth[q] and shared_cells_used, and 1 to packets[q] and shared_descriptors_used, and is charged ``shared``.

A lossless packet from source port s of class v is admitted when reserve_used[s][v] + headroom_used[s][v] + cells <= VC_RESERVE[s][v] + VC_HEADROOM[s][v], the same allowance that the upstream credit under Credits gives the partner, so the two counters together never pass the allowance. It is charged to the reserve when reserve_used[s][v] + cells <= VC_RESERVE[s][v] as well, and to the headroom otherwise. headroom_used[s][v] can therefore exceed VC_HEADROOM[s][v] while the reserve has a remainder too small for the packet. A packet that fails the allowance is dropped with reason 4 and the lossless-overrun counter counts it. A packet that the partner sends within its credit is always admitted and finds a descriptor, because the block sends credit only while the descriptors for the whole allowance are kept back (below). A write to VC_RESERVE or VC_HEADROOM reaches the headroom sum at most four edges later. An admitted lossless packet adds ``cells`` to depth[q] and to the counter it was charged to, and 1 to packets[q].

Every decision sees the effect of every earlier request. A release or a dequeue transferred at edge e is seen by the decision for every request taken at edge e+1 or later, and by none taken at edge e or earlier. When a release, a dequeue and a decision change the same counter in one cycle, all three changes are applied. A dequeue subtracts the packet's cells from depth[q] and 1 from packets[q]. A release subtracts the cells from the counter named by its charge (shared_cells_used and shared_descriptors_used, or reserve_used or headroom_used of its source port and class).

A configuration write taken at edge k is seen by every request taken at edge k+1 or later, except that writes to VC_RESERVE, VC_HEADROOM and POOL_CELLS reach R and the free counts at most four edges later. The allowance should be changed only while the VC is idle; its effect on upstream credit is given under Credits.

Enqueue ready
-------------

After a core reset the block raises ``enq_ready`` at the ninth rising edge of ``core_clk`` after ``core_rst_n`` rises. From then on ``enq_ready`` is 1 unless the core domain is in reset or the descriptor store is short of room (a bank write queue at its high-water mark, or fewer than 8 prefetched free indices with more to come). It is registered, and the block accepts every request transferred while it is 1, whatever the back-pressure at that moment. When the store has held enq_ready low for 8 cycles without freeing an index, while every prefetched index is still unused, it raises enq_ready for one cycle, so that an admission can take a prefetched index and the free-list reads that wait for a free prefetch place can start; otherwise a nearly full store with egress stalled would never move.

ECN marking
-----------

The ECN revision marks admitted packets for explicit congestion notification. The base revision has none of this: its mark is always 0 and the ECN register addresses are unlisted, so they read 0 and ignore writes. Everything else in this document holds for both revisions.

Each class c has a minimum depth ECN_MIN[c], a maximum depth ECN_MAX[c], a ramp slope ECN_SLOPE[c] and an enable bit, bit c of ECN_ENABLE. Every class can be enabled, the lossless ones included. The depth compared is depth[q] of the packet's queue before this packet is added, with every release, dequeue and earlier decision visible to it by the rule under Admission. For a drop-eligible packet it is the value that check 1 compares, and a lossless packet sees its queue's depth by the same rule. A packet is marked when all of these hold:

1. it is admitted (a dropped or malformed packet is never marked);
2. ECN_ENABLE bit c is 1;
3. depth[q] >= ECN_MIN[c];
4. depth[q] >= ECN_MAX[c], or depth[q] > ECN_MIN[c] + ((r x ECN_SLOPE[c]) >> 8).

Here r is the packet's 8-bit random value, given below. Below ECN_MIN a packet is therefore never marked, and at or above both ECN_MIN and ECN_MAX it is always marked. In between, with x = depth[q] - ECN_MIN[c] and S = ECN_SLOPE[c], the packet is marked for N(x) of the 256 values of r, where N(x) is the number of r in 0 to 255 with r x S < 256 x. That is min(256, ceil(256 x / S)) for S > 0, and 256 for S = 0 and x > 0. The marking probability N(x) / 256 is x / S rounded up to a multiple of 1/256, so every depth above ECN_MIN is marked with a probability of at least 1/256. To reach about p just below ECN_MAX, set ECN_SLOPE to (ECN_MAX - ECN_MIN) / p. The probability there is then at most 1/256 above the straight ramp, from ECN_MAX on it is 1, and because ECN_SLOPE has 16 bits, p can be set no lower than (ECN_MAX - ECN_MIN) / 65,535. The sum in rule 4 is formed without overflow (17 bits).

The random values come from a 16-bit Fibonacci linear-feedback shift register with the polynomial x^16 + x^14 + x^13 + x^11 + 1. One step shifts the state s left by one bit and puts s[15] xor s[13] xor s[12] xor s[10] into bit 0. A core reset sets the state to 0xACE1. Every packet request that is decided (kind 00 with a nonzero length, admitted or dropped, of any class, enabled or not) takes r = s[7:0], and the state then moves on by eight steps. Configuration and malformed requests take no value and leave the state unchanged. The n-th decided packet after a core reset, counting from 0, therefore takes the low byte of the state after 8n steps from 0xACE1. Its first values are 0xE1, 0xE4, 0x55 and 0xDD. mac_rst_n does not touch the generator.

A packet's mark is written into its descriptor and leaves on deq_data bit 63 when the packet is dequeued. ECN_MARKED counts marked packets. The ECN registers follow the rule for configuration writes under Admission: a write taken at edge k is seen by every request taken at edge k+1 or later and by none taken earlier. A threshold written while traffic flows is therefore first used by the request that follows the write on enq, and ECN_MARKED as read by a request counts every earlier request.

Dequeue (deq_data)
------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - mark
     - ECN mark (ECN revision); 0 in the base revision
   * - 62:61
     - port
     - egress port
   * - 60:58
     - class_id
     - class
   * - 57:56
     - source_port
     - from the request
   * - 55:54
     - charge
     - as in the response
   * - 53:43
     - index
     - descriptor index, returned on release
   * - 42:29
     - length
     - bytes
   * - 28:13
     - pointer
     - from the request
   * - 12:0
     - tag
     - from the request

``deq_valid`` stays 1 and ``deq_data`` stays unchanged until the transfer. Packets of one queue leave in the order they were admitted. Each admitted packet leaves exactly once, and no dropped one leaves.

Scheduling. Each port picks among its eligible queues. A queue is eligible when it holds a packet whose descriptor has reached the scheduler, its port's count of packets picked and not yet released is below PORT_LIMIT[p], and, for a lossless class, the downstream credit of that VC is at least the packet's cells. A PORT_LIMIT write taken at edge k governs the picks from edge k+4 on. Queues whose class bit is set in CLASS_STRICT are served first, the highest class first. The other queues of the port share the rest by deficit weighted round robin with quantum CLASS_QUANTUM[c] bytes, where a quantum of 0 counts as 1 byte. One of the ports with an eligible queue is granted per cycle, in round-robin order. A port whose DWRR round waits a cycle for one of its queues, whose finish round or next head is not known yet, makes no request in that cycle; it waits only while another port requests without waiting or while three or more picked words wait in the egress. The order between ports and between DWRR queues is not otherwise specified. Over a window in which a set of DWRR queues of one port stays eligible, the bytes B that any two queues i and j of the set receive satisfy \|B_i / Q_i - B_j / Q_j\| < 2 + 16,383 / Q_i + 16,383 / Q_j, where Q is the queue's quantum in bytes (a quantum of 0 counts as 1). A queue whose next descriptor is still being read after its own pick is not eligible, and the bound covers a window of picks at each of which every queue of the set is eligible.

The block reaches one dequeue per cycle whenever at least four queues are backlogged and deq_ready is held at 1 (in the ECC derivative, less up to one cycle for each refill that finds an error). A single backlogged queue is served at least once every five cycles while no bank is held at its write queue's high-water mark (in the ECC derivative, one cycle more for each refill of that queue that finds an error). A queue whose next descriptor lies in such a bank waits until the bank's write queue drains, because releases, which are never refused, take the bank's write slots first.

Release (rel_data)
------------------

Egress returns each dequeued descriptor once, when the buffer has freed its cells, echoing fields of the dequeue word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - port
   * - 29:27
     - class_id
   * - 26:25
     - source_port
   * - 24:23
     - charge
   * - 22:12
     - index
   * - 11:5
     - cells (1 to 64)
   * - 4:0
     - spare, ignored

A release taken at edge e is valid when the number of dequeue transfers of its port at edges before e exceeds the number of valid releases of that port before e. An invalid release changes nothing except the stale-release counter. A valid release frees the descriptor, subtracts its cells as given under Admission, and, when the charge is reserve or headroom, adds its cells to the upstream credit total of (source_port, class_id). Releases may come in any order.

Credits
-------

Credit messages carry running totals in cells, modulo 2^16, one message per ``mac_clk`` cycle at most.

.. list-table:: crd_in_data and crd_out_data
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - kind
     - 00 total, 01 init, 10 init acknowledge
   * - 29:28
     - port
     - link
   * - 27:25
     - vc
     - 0 to LOSSLESS_VCS-1
   * - 24:16
     - spare
     - 0
   * - 15:0
     - total
     - running total

Downstream credit. A ``total`` message on crd_in gives G[p][v], the cells that the partner on port p has granted for VC v since the last initialization. The block counts S[p][v], the cells of packets of port p, class v that it has scheduled since then, and schedules a lossless packet only while G - S (modulo 2^16, read as unsigned) is at least its cells. A total that would make G - S exceed 32,767 is ignored. Totals are applied in arrival order.

Upstream credit. For each (source port s, VC v) the block keeps U[s][v] and sends it in a ``total`` message on crd_out, with port = s, whenever it has changed since the last message for that pair. Outside an exchange for its port, a changed total leaves within 32 core_clk cycles of the change, or of the moment the descriptors for the whole allowance are kept back again (Admission) and a write to VC_RESERVE or VC_HEADROOM has reached the free counts. The partner may send a packet of VC v while U minus the cells it has sent since the last initialization is at least the packet's cells, so U starts at the allowance and grows by every released lossless cell. Changes that arrive while the outbound path is busy are coalesced, so a message always carries the latest total. U is not changed by releases while an exchange for its port is outstanding; it is recomputed at the acknowledge.

Initialization exchange. After the core domain leaves reset, after a reset of the MAC domain alone, and on a write to CREDIT_INIT, the block, for each port concerned:

1. stops sending upstream totals for the port, and treats its downstream credit as zero, so its lossless queues are not eligible;
2. waits until no lossless packet of the port has been scheduled and not yet released (a packet counts from the cycle the scheduler picks it, which is at or before its dequeue transfer), and, whatever started the exchange, until 1,024 cycles have passed since the last core reset ended;
3. sends ``init`` (vc = 0) within 32 core_clk cycles once step 2 allows it, with the port's exchange number in ``total``; the exchange number is kept per port, starts at 0 after a core reset and is incremented before each init;
4. on receiving ``init acknowledge`` for the port whose ``total`` equals the number of its outstanding init, sets G and S of each VC of the port to 0, sets U[s][v] = max(0, VC_RESERVE[s][v] + VC_HEADROOM[s][v] - reserve_used[s][v] - headroom_used[s][v]), and sends a ``total`` for each VC of the port.

A further CREDIT_INIT, or a MAC reset, while an exchange is outstanding starts a new exchange with the next number, and the acknowledge of the older one is then ignored. An exchange is outstanding from its request to its acknowledge, and an older init that has not left yet may still be sent.

The partner must keep these rules, which the block can't enforce:

* It answers ``init`` within 512 core_clk cycles with ``init acknowledge`` carrying the same number, handles the block's messages in order, and acknowledges before it takes the next message.
* From taking ``init`` until the first ``total`` that follows its acknowledge, it sends no lossless cell (its upstream credit is zero), and it counts cells sent from 0 again.
* Every cell it sent before its acknowledge reaches the enqueue port before the acknowledge reaches crd_in.
* After its acknowledge it sends, for each VC, a ``total`` equal to the space it has free.

After a core reset the partner's old credit is not honoured. Until the next exchange completes, lossless packets are charged against the allowances in force and dropped with reason 4 beyond them.

Messages on crd_in that the block ignores: a ``total`` or ``init acknowledge`` for a port whose exchange is outstanding and that does not complete it, and any other message before the first exchange after a reset has been sent. These are normal during an exchange and are not errors, and neither is an ``init acknowledge`` for a port with no exchange outstanding, which is ignored too. A ``total`` that would make G - S exceed 32,767 is ignored and not counted. An ``init`` on crd_in is ignored and not counted. A message of kind 11, or with a vc at or above LOSSLESS_VCS, is ignored and counted in CREDIT_ERRORS, before the first exchange after a reset too.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - Clears every queue, counter, configuration register (to its default) and statistic, and sets the ECN revision's random generator to 0xACE1. Pending releases and dequeues are lost; egress and ingress are reset with it, so no release from before the reset arrives after it. Both halves of both credit FIFOs are cleared. enq_ready, rsp_valid and deq_valid are 0 from the assertion until the ninth rising edge of core_clk after core_rst_n rises, at which enq_ready rises. The initialization exchange then runs for every port. After a core reset a message already in the MAC-side output register may still leave within 4 mac_clk cycles of the assertion, since the MAC domain learns of the core reset through a synchronizer.
   * - mac_rst_n alone
     - Clears both halves of both credit FIFOs and the MAC-side registers; messages in flight are lost. The core keeps its queues, counters and credit totals. crd_out_valid is 0 from the assertion. Once the MAC domain runs again the initialization exchange runs for every port.

A reset may assert at any time, not aligned to either clock. The first transfer after a reset may come in the first cycle in which the ready or valid allows it.

Statistics
----------

For each queue the block counts the bytes of dropped packets (the drop counter, at the response) and of dequeued packets (the transmit counter, at the dequeue transfer), 46 bits each, wrapping. They read 0 after a core reset. A counter is read in two configuration reads: the low half (bits 22:0) and then the high half (bits 45:23). Reading the low half of a counter latches its high half, and a later read of the high half of any counter of the same kind returns the latched value, so the pair is consistent. An update that lands in the same cycle as a read is counted exactly once, either in the value read or in a later one. A read taken at edge k includes every update of that counter made at edge k-16 or earlier and none made after edge k+3, and successive reads of one counter never go back. A high-half read before any low-half read since the core reset returns 0.

Configuration registers
-----------------------

Addresses are 12 bits. Reads of unlisted addresses return 0, and writes to them are ignored. Write-only fields read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Default
     - Meaning
   * - 0x000
     - BLOCK_ID
     - 22:0
     - RO
     - 0x0B1001
     - block number in bits 22:8 (0x0B10), then the revision field (see below)
   * - 0x001
     - POOL_CELLS
     - 12:0
     - RW
     - 4096
     - cells of the buffer given to this port group
   * - 0x002
     - CLASS_STRICT
     - 7:0
     - RW
     - 0x00
     - bit c: class c is served by strict priority
   * - 0x003
     - CREDIT_INIT
     - 3:0
     - WO
     - 0
     - bit p: run the initialization exchange for port p
   * - 0x004
     - LOSSLESS_OVERRUNS
     - 15:0
     - RO, WC
     - 0
     - lossless packets dropped (reason 4), saturating
   * - 0x005
     - STALE_RELEASES
     - 15:0
     - RO, WC
     - 0
     - invalid releases, saturating
   * - 0x006
     - MALFORMED
     - 15:0
     - RO, WC
     - 0
     - malformed requests, saturating
   * - 0x007
     - CREDIT_ERRORS
     - 15:0
     - RO, WC
     - 0
     - ignored credit messages, saturating
   * - 0x010 + c
     - CLASS_EXPONENT[c]
     - 2:0
     - RW
     - 1
     - threshold is free space >> exponent
   * - 0x018 + c
     - CLASS_QUANTUM[c]
     - 13:0
     - RW
     - 2048
     - DWRR quantum in bytes
   * - 0x020 + p
     - PORT_LIMIT[p]
     - 10:0
     - RW
     - 64
     - packets picked and not yet released, per egress port
   * - 0x040 + 8s + v
     - VC_RESERVE[s][v]
     - 11:0
     - RW
     - 32
     - reserve cells of VC v of source port s
   * - 0x080 + 8s + v
     - VC_HEADROOM[s][v]
     - 11:0
     - RW
     - 32
     - headroom cells
   * - 0x0C0 + 8p + v
     - DOWNSTREAM_CREDIT[p][v]
     - 15:0
     - RO
     - 0
     - G - S
   * - 0x0E0 + 8s + v
     - UPSTREAM_TOTAL[s][v]
     - 15:0
     - RO
     - 0
     - U
   * - 0x100 + 2q + h
     - DROP_BYTES[q]
     - 22:0
     - RO
     - 0
     - drop counter, half h (0 low, 1 high)
   * - 0x140 + 2q + h
     - TRANSMIT_BYTES[q]
     - 22:0
     - RO
     - 0
     - transmit counter, half h
   * - 0x200 + q
     - QUEUE_DEPTH[q]
     - 12:0
     - RO
     - 0
     - depth[q] in cells
   * - 0x220 + q
     - QUEUE_PACKETS[q]
     - 10:0
     - RO
     - 0
     - packets[q]
   * - 0x240
     - SHARED_CELLS_USED
     - 12:0
     - RO
     - 0
     -
   * - 0x241
     - SHARED_DESCRIPTORS_USED
     - 10:0
     - RO
     - 0
     -
   * - 0x280 + 8s + v
     - RESERVE_USED[s][v]
     - 11:0
     - RO
     - 0
     -
   * - 0x2C0 + 8s + v
     - HEADROOM_USED[s][v]
     - 12:0
     - RO
     - 0
     -
   * - 0x300 + c
     - ECN_MIN[c]
     - 12:0
     - RW
     - 64
     - ECN revision: depth in cells at and below which class c is never marked while ECN_MAX is above it
   * - 0x308 + c
     - ECN_MAX[c]
     - 12:0
     - RW
     - 512
     - ECN revision: depth in cells from which class c is always marked, if also at or above ECN_MIN[c]
   * - 0x310 + c
     - ECN_SLOPE[c]
     - 15:0
     - RW
     - 4480
     - ECN revision: cells above ECN_MIN[c] per unit of marking probability
   * - 0x318
     - ECN_ENABLE
     - 7:0
     - RW
     - 0x00
     - ECN revision: bit c enables marking of class c
   * - 0x319
     - ECN_MARKED
     - 15:0
     - RO, WC
     - 0
     - ECN revision: packets marked, saturating

Addresses with v at or above LOSSLESS_VCS are unlisted. A read of a west-side register (QUEUE_DEPTH, QUEUE_PACKETS, SHARED_*, RESERVE_USED, HEADROOM_USED, the ECN registers, the configuration and the error counters other than STALE_RELEASES and CREDIT_ERRORS) returns the value as of the decision slot of that request, so it counts every earlier request and every release and dequeue that the rule under Admission makes visible to it. DOWNSTREAM_CREDIT, UPSTREAM_TOTAL, STALE_RELEASES and CREDIT_ERRORS are kept on the east side. A read taken at edge k returns them as they stand after edge k+1, but the events they count reach them up to four edges after the transfer that causes them, so they may be up to four edges old. While an exchange for a port is outstanding, DOWNSTREAM_CREDIT and UPSTREAM_TOTAL of its VCs hold their values (0 after a core reset) until the acknowledge. A counter read follows the rule under Statistics.

Revision field
--------------

BLOCK_ID bits 7:0 tell every revision and metal stepping apart. Bits 3:0 number the design revision, and bits 7:4 count the metal-only steppings made on that revision's masks. The eight bits come from tie cells that a change in metal alone can swap, so every later stepping can report itself.

.. list-table::
   :header-rows: 1

   * - Revision
     - Masks
     - BLOCK_ID
     - Error counters
     - Die (um)
   * - base
     - first stepping, all layers
     - 0x0B1001
     - RO: writes are ignored
     - 195.696 x 131.76
   * - metal fix
     - the base revision's base layers, new metal
     - 0x0B1011
     - RO, WC
     - 195.696 x 131.76
   * - ECN
     - all layers
     - 0x0B1002
     - RO, WC
     - 195.696 x 131.76
   * - 1 GHz grade
     - all layers, a new mask set
     - 0x0B1003
     - RO, WC
     - 195.696 x 131.76
   * - compact derivative
     - all layers, a new mask set
     - 0x0B1004
     - RO, WC
     - 192.672 x 129.6
   * - low-power revision
     - all layers, a new mask set
     - 0x0B1005
     - RO, WC
     - 192.672 x 129.6
   * - ECC derivative
     - all layers, a new mask set
     - 0x0B1006
     - RO, WC
     - 195.696 x 131.76

The compact derivative (design revision 4) is the ECN revision's function at 900 MHz in an outline of its own, drawn for 56% utilization, with its core 2.16 um inside the die on every side. Its pins keep the edges, layers and order of the other revisions at new positions. Wherever this document names the ECN revision, it holds for the compact derivative too, except for the value of BLOCK_ID.

The low-power revision (design revision 5) is the compact derivative's function, outline and pins at lower power. It behaves at its ports exactly as the compact derivative does, cycle for cycle, except for the value of BLOCK_ID, so whatever this document says of the compact derivative holds for it too. Only its power and current differ at the level above.

ECC derivative
--------------

The ECC derivative (design revision 6) is the low-power revision's function, with a single-error-correcting, double-error-detecting (SECDED) code on every word of the descriptor store, in release 1.0's outline and pins at 900 MHz. With no error in the store it behaves at its ports exactly as the low-power revision does, cycle for cycle, except for reads of BLOCK_ID and of the registers below. Wherever this document names the low-power revision, it holds for the ECC derivative too.

Words and codes
~~~~~~~~~~~~~~~

Each bank row has 68 bits, held by two macros of 34 bits that share address, enable and write (row bits 33:0 in the west half, 67:34 in the east half). A row holds either a descriptor word, while its index is in a queue, or a link word, while its index is on its bank's free list.

.. list-table::
   :header-rows: 1

   * - Row bits
     - Descriptor word
     - Link word
   * - 67
     - 0
     - 0
   * - 66:64
     - check bits 7:5
     - 0
   * - 63:59
     - check bits 4:0
     - link check bits 4:0
   * - 58
     - mark
     - 0
   * - 57:56
     - source_port
     - 0
   * - 55:54
     - charge
     - 0
   * - 53:43
     - next (index of the queue's next descriptor)
     - next free index (link bits 10:0)
   * - 42:29
     - length
     - 0
   * - 28:13
     - pointer
     - 0
   * - 12:0
     - tag
     - 0

The descriptor code covers the 59 data bits (row bits 58:0) with 8 check bits, and the link code covers the 11 link bits with 5 check bits. Each check bit is the XOR of the data bits that its row lists. Every data bit enters an odd number of check bits (three, or five for data bits 58:56 and link bit 10), and no two data bits enter the same set. The tables are printed by ``tests/ecc_codes.py``.

.. list-table::
   :header-rows: 1

   * - Descriptor check bit
     - XOR of data bits
   * - 0
     - 58:56, 50, 45, 41, 38, 36:35, 30, 26, 23, 21:20, 16, 13, 11:10, 7, 5:4, 2:0 (24 bits)
   * - 1
     - 58:56, 51, 46, 42, 39, 37, 35, 31, 27, 24, 22, 20, 17, 14, 12, 10, 8, 6, 4:3, 1:0 (24 bits)
   * - 2
     - 58:56, 52, 47, 43, 40, 37:36, 32, 28, 25, 22:21, 18, 15, 12:11, 9, 6:5, 3:2, 0 (24 bits)
   * - 3
     - 57:56, 53, 48, 44, 40:38, 33, 29, 25:23, 19, 15:13, 9:7, 3:1 (23 bits)
   * - 4
     - 58, 56, 54, 49, 44:41, 34, 29:26, 19:16, 9:4 (23 bits)
   * - 5
     - 58:57, 55, 49:45, 34:30, 19:10 (23 bits)
   * - 6
     - 55:50, 34:20 (21 bits)
   * - 7
     - 55:35 (21 bits)

.. list-table::
   :header-rows: 1

   * - Link check bit
     - XOR of link bits
   * - 0
     - 10, 7, 5:4, 2:0 (7 bits)
   * - 1
     - 10, 8, 6, 4:3, 1:0 (7 bits)
   * - 2
     - 10:9, 6:5, 3:2, 0 (7 bits)
   * - 3
     - 10:7, 3:1 (7 bits)
   * - 4
     - 10:4 (7 bits)

A word is encoded where it is made: the enqueue's descriptor before it is posted, and a release's link word before it enters the bank's write queue. The write queues hold the check bits, so a word answered from a write queue is checked like one read from the macro. On a read the syndrome is the stored check bits XOR the check bits computed from the data bits read. The syndrome decides the outcome:

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - 0
     - no error
   * - equal to a data bit's column (the set of check bits it enters)
     - corrected: that data bit is inverted
   * - one bit set
     - corrected: a check bit was wrong, the data bits are used as read
   * - any other value
     - uncorrected: the data bits are used as read

Reads
~~~~~

Two kinds of read use a stored word, and each word is used at most once after it is written, so a corrected word is never written back.

A refill reads a queue's next descriptor into the scheduler's head cache. Its word is used as read in the cycle in which it returns, and is checked beside that use. When the syndrome is not 0, the queue is not eligible in the next cycle, and at the end of that cycle the corrected word (for an uncorrected error, the word as read) replaces the cached one. A refill that finds an error therefore delays its queue's next pick by one cycle, which adds one cycle to the five-cycle service interval given under Scheduling. The head cache takes the corrected word in that next cycle, so a refill of another queue that returns in the same cycle is refused and issued again, and that queue's next pick can come later too. Nothing is lost. Each refill that finds an error can therefore cost one dequeue cycle, however many queues are backlogged.

A pop reads the head of a bank's free list and takes the link in the same cycle. The link is checked and corrected within that cycle, so a pop still takes one cycle.

A refused refill uses nothing and is not checked. Row bit 67, and the unused bits of a link word, are never checked.

Up to nine words are checked at one edge: a refill and a pop in each of the eight banks. The edge at which a read's word is taken into the head cache or the list head is its *return edge*, and every error that it finds is counted at the next edge.

Error registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Default
     - Meaning
   * - 0x008
     - ECC_CORRECTED
     - 15:0
     - RO, WC
     - 0
     - corrected errors, saturating
   * - 0x009
     - ECC_UNCORRECTED
     - 15:0
     - RO, WC
     - 0
     - uncorrected errors, saturating
   * - 0x00A
     - ECC_ERROR_WHERE
     - 21:0
     - RO, WC
     - 0
     - the held error, fields below
   * - 0x340
     - ECC_INJECT
     - 18:0
     - RW
     - 0
     - flips for the next word that enters a bank's write queue, fields below

.. list-table::
   :header-rows: 1

   * - ECC_ERROR_WHERE bits
     - Field
   * - 21
     - valid: an error is held
   * - 20
     - kind: 0 corrected, 1 uncorrected
   * - 19
     - read: 0 refill, 1 pop
   * - 18:16
     - bank
   * - 15:8
     - row (index bits 10:3)
   * - 7:0
     - syndrome (a pop's link syndrome in bits 4:0, bits 7:5 then 0)

At each edge each counter steps by the number of errors of its kind counted there, and stops at 0xFFFF. ECC_ERROR_WHERE takes an error when it holds none, and an uncorrected error replaces a held corrected one. It otherwise keeps what it holds. Among the errors counted at one edge, the one taken is the first in this order: uncorrected before corrected, then the refill before the pops, then the lowest bank.

A configuration write to 0x008, 0x009 or 0x00A clears that register, whatever its data. A write taken at edge k clears it at edge k+2, as under Clearing an error counter, but errors counted at edge k+2 itself are not lost: the counter holds their number after that edge, and ECC_ERROR_WHERE holds the first of them. A read taken at edge k returns these registers as they stand after edge k+1. A core reset clears all four registers.

Injection
~~~~~~~~~

ECC_INJECT lets a test place a flip at any bit of a chosen word from the ports.

.. list-table::
   :header-rows: 1

   * - ECC_INJECT bits
     - Field
   * - 18
     - armed
   * - 17:15
     - bank
   * - 14
     - two: flip the second position as well
   * - 13:7
     - second row bit to flip (0 to 67)
   * - 6:0
     - first row bit to flip (0 to 67)

A write taken at edge k sets the register at edge k+2. While it is armed, the next word (descriptor or link) that enters the chosen bank's write queue after that edge is stored with the named row bits inverted, after its check bits are formed, and the register returns to 0 at the edge at which that word enters. When a descriptor and a link word enter that write queue at one edge, the descriptor takes the flips. Row bit 67 and positions above it flip nothing, a link word takes flips only in row bits 53:43 and 63:59, and a second position equal to the first flips that bit once. A write while armed replaces the fields. A write that takes effect at the edge at which a word enters leaves the word with the old fields and the register with the written value. A core reset disarms the register.

Which word takes the flips is not fixed by the ports, because a descriptor can wait in the post stage and a release writes a link word only when its bank's prefetch is full. To aim a flip at a chosen packet, arm the register with no other traffic, send one packet at a time, and read ECC_INJECT after each one's response: the packet after which it reads 0 carries the flips. Its index is in deq_data when it leaves. A flip in a descriptor word is seen when the queue refills from that row, and a flip in a link word when its bank pops it. A double flip in a link word breaks the free list. Tests should place double flips only where the word used as read leaves the lists intact, such as the tag.

Uncorrected errors
~~~~~~~~~~~~~~~~~~

An uncorrected word is counted and used as read. A wrong next index or link can lose the rest of a queue or free list, and the buffer cells behind it. Software that reads a nonzero ECC_UNCORRECTED should reset the port group (core_rst_n). After every core reset the free lists hand out rows that are written before they are read, so no stale word is checked.

The drop and transmit counter memories have no code.

Clearing an error counter
-------------------------

In the metal-fix and ECN revisions, the 1 GHz grade, the compact derivative, the low-power revision and the ECC derivative, a configuration write to the address of LOSSLESS_OVERRUNS, STALE_RELEASES, MALFORMED, CREDIT_ERRORS or ECN_MARKED (access WC) clears that counter. The write's data is ignored, so any value clears, and its response carries zeros in bits 22:0, as for every write. The other counters and every queue keep their state, and software in service can then count on from zero without a core reset. After a clear the counter again counts up to 0xFFFF and holds there.

A write taken at edge k sets the counter to 0 at edge k+2. Each counter counts an event at a fixed edge:

.. list-table::
   :header-rows: 1

   * - Counter
     - An event is counted at
   * - LOSSLESS_OVERRUNS
     - edge j+3, for the request taken at edge j
   * - MALFORMED
     - edge j+3, for the request taken at edge j
   * - ECN_MARKED
     - edge j+3, for the request taken at edge j
   * - STALE_RELEASES
     - edge e+1, for the release taken at edge e
   * - CREDIT_ERRORS
     - the edge after the message leaves the credit input FIFO into the core domain, which is less than 10 ns after it is taken on crd_in

When the clear and an event's count fall on the same edge, the clear wins: the counter holds 0 after that edge and the event is lost. An event counted at a later edge is counted from 0. For the west-side counters this means that the count read after a clear holds exactly the events of requests taken after the write, since the event that falls on the clear's edge belongs to the request taken just before it. A release taken at edge k+1 is the one stale release that the clear can lose. The crossing's delay depends on the phase of the two clocks, so for CREDIT_ERRORS only a window is given: an ignored message taken on crd_in 10 ns or more before edge k is cleared, one taken after edge k+2 is counted after the clear, and one taken in between is either cleared or counted.

Every read taken at edge k+1 or later, on either side, sees the clear, with the events counted after it. A read taken before the write returns the count from before the clear. A core reset clears the counters too; a clear that meets a core reset leaves the counter at 0.
