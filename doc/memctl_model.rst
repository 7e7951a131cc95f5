Ordering model
==============

The ordering rules of memctl are model-checked with two small Murphi models, run by
rumur. The message model follows requests from the host through the request FIFO, the
per-bank-group command queues, the scheduler, the device and the reorder buffer back to
the host, with each hand-over as a message. The pipeline model follows one command queue,
the scheduler's issue stage and the reorder buffer clock by clock, with the queue's tables
and SRAM ports as the RTL holds them. Both are sized at the smallest point where requests
collide on one address, one bank, one ID and one slot.

Message model
-------------

The host sends single-beat reads and writes with an ID and an address, and keeps its own
record of what every accepted request must return. The controller takes a request from the
request FIFO only when its command queue has a free entry and a reorder slot is free, and
allocates the slot then. The scheduler may activate a row for any queued entry, precharge
any open bank at any time, and issue a column command for any entry whose row is open and
that no ordering rule holds back. Bank timing, row-hit preference, refresh and the hit
streak limit only narrow that choice, so they are left free. The device keeps the open row
of each bank and the stored data, and returns read data to the reorder slot named in the
command. A message that the receiving state does not expect (a column command to a closed
row, read data for a slot that is not waiting, a response with no request) is an error.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - RTL default
   * - addresses
     - 2
     - 2\ :sup:`26` beats
   * - IDs
     - 2
     - 16
   * - command queue depth
     - 2
     - 16 (``QUEUE_DEPTH``)
   * - reorder depth
     - 2
     - 64 (``ROB_DEPTH``)
   * - request and response FIFO depth
     - 1
     - 8 (``FIFO_DEPTH``)
   * - data values
     - 0, 1, 2
     - 128-bit beats

Each write stores the value after the one last written to its address, modulo 3. With two
reorder slots, at most one earlier write to an address is unfinished when a read of it is
issued, so a stale value never equals the expected one. The model runs in three settings:

* ``banks``: the two addresses lie in banks of different bank groups, so they use two
  queues, and responses of different IDs may pass each other.
* ``rows``: the two addresses are two rows of one bank, so they share a queue and collide
  on row conflicts.
* ``in_order``: as ``banks``, but the reorder buffer retires in allocation order, as the
  RTL does.

Pipeline model
--------------

One rule firing is one controller clock. The queue holds ``valid``, ``write``, address,
the ``older`` age matrix, the ``depends`` matrix of same-address hazards, the payload SRAM
(reorder tag) and the write buffer SRAM, both with one port. A column grant is made only
in a decide cycle (``phase`` low), picks the oldest ready entry with no dependency, reads
the payload and write data at the grant edge and frees the entry. The issue stage then marks
a write done or pushes the read's tag into the in-flight list, and the output register
drives the device. The reorder buffer allocates tags from a pointer pair, retires in
allocation order and fetches read data through its own one-port SRAM. Column readiness
of each entry and the PHY read valid are free inputs. The sizes are a queue depth of 2, a
reorder depth of 2, an in-flight list of 4, two addresses, one queue and no IDs, because
the RTL returns every response in allocation order and the model checks that order in full.

The model holds these stalls and no bypass:

* a queue takes no insert in a cycle with a column grant on that queue,
* the write buffer takes no store in a cycle in which a WR grant reads it,
* the reorder buffer retires nothing in a cycle with returning read data, nor while the data
  of a retired read is still being fetched (``read_pending``),
* column reads are held while the in-flight list has two or fewer free places
  (``read_stall``).

Rules for the RTL
-----------------

The protocol leaves the following choices open. They are fixed here, and the models check
the block with them.

#. Every address maps to one bank and therefore to one command queue, so all requests to
   one address meet in one queue. Host address bits above the device range are ignored,
   so addresses that differ only there are one address.
#. A column command is not issued for a queue entry while an older entry of the same queue
   to the same address (bank, row and column) is still queued, unless both are reads. The
   match is taken at insert against the entries then valid, and each bit is cleared when
   the older entry is granted.
#. A read after a write to the same address is handled in order in its queue by rule 2. No
   data is forwarded from the write buffer, and there is no other stall.
#. Requests to different addresses may be issued in any order, including a read that passes
   an older write to another address in the same bank, and a read that passes an older read
   to the same address.
#. A reorder slot is allocated when a request moves from the request FIFO into its queue,
   in acceptance order, and only when a slot and a queue entry are both free. It is freed
   exactly once, when the response leaves the slot.
#. A response never passes an older request with the same ID. Write responses count in that
   order like reads. Responses of different IDs may pass each other, and retiring in
   allocation order also meets this rule.
#. A write's data is held in the write buffer entry of its queue entry until the WR grant
   reads it. The entry may be refilled from the next cycle.
#. A write may be reported done once its WR has left the scheduler, because every later
   command follows it through the same in-order output pipeline to the device.
#. The pipeline keeps the stalls listed under the pipeline model. Two of them were shown
   to be needed. Without the insert stall, an entry inserted in its queue's grant cycle
   records the leaving entry as older and as a dependency, and the payload read of the
   granted entry is lost to the insert's write. Without the ``read_pending`` stall, a write
   retired in the cycle after a read overwrites the response register and its response
   leaves ahead of the read's. The write buffer and reorder data stalls follow from their
   SRAMs having one port.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Property
     - Model
   * - data: a read returns the latest write to its address accepted before it
     - error "read returns data other than the latest accepted write"
     - both
   * - order: no response passes an older request with the same ID
     - error "response passes an older request with the same id", error "response out of
       request order"
     - message, pipeline
   * - one response each: every live request has exactly one carrier, and a response
       finds its request still waiting
     - invariant "one response each", error "second response to one request"
     - message
   * - ownership: a reorder slot is held by one request and referenced once
     - invariant "reorder slot owned once"
     - both
   * - ownership: payload tag and write data of a valid entry belong to that entry
     - invariant "payload and write data owned by their entry", errors "payload tag read
       for another request" and "write data read for another request"
     - pipeline
   * - queue tables: ``older`` is a strict order of the valid entries and ``depends`` is
       exactly rule 2
     - invariant "queue tables agree"
     - pipeline
   * - deadlock: from every reachable state there is a continuation, with the host
       draining responses, in which every accepted request completes
     - liveness "accepted requests complete"
     - both

Results
-------

Each model ran to completion with no error, with two verifier threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - message, ``banks``
     - 1,083,336
     - 3,931,896
     - 47 s
   * - message, ``rows``
     - 616,074
     - 2,085,291
     - 25 s
   * - message, ``in_order``
     - 891,528
     - 3,036,264
     - 39 s
   * - pipeline
     - 1,253,880
     - 8,184,744
     - 89 s

Every check was also seen to fail. ``make model`` plants each fault below in a copy of a
model and passes only if that copy fails with the stated report.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Reported as
   * - column command issued past an older same-address write (``read_passes_write``)
     - read returns data other than the latest accepted write
   * - address match without the age condition (``unaged_match``)
     - liveness "accepted requests complete" violated
   * - response released past an older same-ID request (``id_order``)
     - response passes an older request with the same id
   * - reorder slot not freed after its response (``double_response``)
     - invariant "one response each"
   * - reorder slot allocated without checking that it is free (``reorder_reuse``)
     - invariant "one response each"
   * - granted entry left in its queue (``entry_kept``)
     - invariant "reorder slot owned once"
   * - insert allowed in a grant cycle (``insert_during_grant``)
     - invariant "queue tables agree"
   * - retire allowed while a read's data is fetched (``retire_while_pending``)
     - response out of request order

What the models leave out
-------------------------

No model ran past the limit of five minutes, so none was cut below the sizes above. Those
sizes leave out the following, which the testbench must cover:

* Resets. The drop marks of the reorder buffer and the flush after a reset are not modelled.
* Starvation under continuous traffic. The deadlock check lets the host stop sending, so a
  request held back forever by a stream of row hits is not found. In the RTL the hit streak
  limit (``HIT_LIMIT``) bounds only the row hits to the miss's own bank. Row hits to other
  banks are column commands, which take priority over the miss's row command (memctl,
  Function), so they can hold the miss until the reorder buffer is full. Responses retire in
  acceptance order, so at most ``ROB_DEPTH`` - 1 requests are accepted behind the miss while
  it waits, and the hits that pass it are bounded by the depth of the reorder buffer.
* Timing. Bank timers, refresh and read latency appear only as free choices.
* Byte masks. Every write is a full beat.
* In the pipeline model, a second queue. With one queue, the write buffer stall is implied
  by the insert stall, so a store into one queue while a WR of another queue reads the
  buffer is not checked.
* In the pipeline model, the read stall. With a reorder depth of 2, no more than two reads
  are ever in flight, so ``read_stall`` never changes an outcome.
* Queue choice between bank groups. The round-robin turn of the scheduler is replaced by a
  free choice.

Directed tests
--------------

The models as written gave no counterexample. Each counterexample from a planted fault is
written below as a test for the block testbench, and none of them is in the bench yet. The
addresses A and B are in one bank group unless stated, and every test ends by draining all
responses and checking data, order and count against the scoreboard.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus and expected outcome
   * - read after write
     - Write A with ID 1, then read A with ID 0 while the write is still queued and the
       bank is closed. The read returns the written data. Repeat with write after read and
       write after write followed by a read.
   * - mutual same-address wait
     - Read A, then write A, then send nothing more. Both complete, the read with the old
       data.
   * - same-ID order across banks
     - Write A and then write B with one ID, A and B in different bank groups, with B's row
       open and A's bank closed. The response for A comes first.
   * - one response per request
     - Read A with ID 1, then read A with ID 0. Each read gets exactly one response, and no
       response arrives for an ID with nothing outstanding.
   * - slot held by a read in flight
     - Read B with ID 1, then write B with ID 0 while the read's data is still due. The
       write takes another reorder slot, the read returns the old data, and both IDs get
       their own response. Repeat with the reorder buffer full and the host holding
       responses back, where the next request must wait for a slot.
   * - one column command per request
     - Read A alone. Exactly one RD appears at the PHY for it.
   * - insert in a grant cycle
     - Read A, then present read A or write A so that it reaches the queue in the cycle
       in which the first read is granted. The insert waits one cycle, the first read
       returns its own data, and the second request completes.
   * - retire behind a read
     - Read A, then write A, timed so that the write is done in the cycle after the read
       retires. The read response, with the old data, is delivered before the write
       response.

Running
-------

The message model is ``model/memctl_order.m`` and the pipeline model is
``model/memctl_sched.m``. ``make model`` builds every setting and planted fault in
``build/model`` with rumur and the C compiler (``-O2 -mcx16``), runs each verifier under a
300-second limit, and fails if a model reports an error, a planted fault is not reported as
stated, a verifier times out or a tool is missing. The verifier logs, with counterexample
traces, are kept beside the binaries.
