Hairstreak-PCE interface
========================

This page gives what you see at the ports and registers of ``pce``, the parity
commit engine. It is written so that a testbench can be built from it without
the RTL. Sizes and timing budgets are derived in the specification.

Ports
-----

Every port is registered inside the block, next to its pin. All signals are
active high unless the name ends in ``_n``.

.. list-table:: West edge, write path (clock ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``wr_valid``
     - in
     - 1
     - A beat is offered
   * - ``wr_ready``
     - out
     - 1
     - The engine takes the beat in this cycle if ``wr_valid`` is 1
   * - ``wr_first``
     - in
     - 1
     - First beat of an update; the descriptor below is valid with it
   * - ``wr_stripe``
     - in
     - 32
     - Stripe number
   * - ``wr_coef``
     - in
     - 8
     - Member disk's Q coefficient, an element of GF(2^8)
   * - ``wr_beats``
     - in
     - 8
     - Beats in the update, 1 to 128
   * - ``wr_tag``
     - in
     - 8
     - Host tag, returned on the north port's descriptor flit
   * - ``wr_old``
     - in
     - 256
     - Old data of the beat
   * - ``wr_new``
     - in
     - 256
     - New data of the beat

.. list-table:: East edge, link (clock ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``lnk_ready``
     - out
     - 1
     - Engine out of reset, lookup sweep done and configuration loaded
   * - ``lnk_up``
     - in
     - 1
     - The link controller has a working link
   * - ``lnk_tx_valid``
     - out
     - 1
     - A flit is sent in this cycle (uses one transmit credit)
   * - ``lnk_tx_ctrl``
     - out
     - 1
     - The flit is a control flit (ACK, NACK, COMMIT or RESYNC)
   * - ``lnk_tx_flit``
     - out
     - 256
     - Flit
   * - ``lnk_tx_credit``
     - in
     - 1
     - One more flit may be sent (a pulse per credit)
   * - ``lnk_rx_valid``
     - in
     - 1
     - A flit arrives in this cycle
   * - ``lnk_rx_ctrl``
     - in
     - 1
     - The arriving flit is a control flit
   * - ``lnk_rx_flit``
     - in
     - 256
     - Flit
   * - ``lnk_rx_credit``
     - out
     - 1
     - The engine has consumed one received flit (a pulse per credit)

.. list-table:: North edge, parity update path (clock ``clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``pu_valid``
     - out
     - 1
     - A flit is offered; it stays offered, unchanged, until taken
   * - ``pu_ready``
     - in
     - 1
     - The parity path takes the flit in this cycle if ``pu_valid`` is 1
   * - ``pu_data``
     - out
     - 256
     - Descriptor or delta flit
   * - ``pu_tag``
     - out
     - 64
     - Flit tag, see below
   * - ``pu_done_valid``
     - in
     - 1
     - The parity path has durably applied a whole update
   * - ``pu_done_record``
     - in
     - 8
     - The record named in that update's ``pu_tag``

.. list-table:: South edge, register ring, clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, asynchronous at the pin
   * - ``ring_in_frame``
     - in
     - 48
     - Ring frame from the previous station (clock ``ring_clk``)
   * - ``ring_out_frame``
     - out
     - 48
     - Ring frame to the next station (clock ``ring_clk``)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs (0 in the RTL; the chains are stitched in the layout)

Write path
----------

An update is ``wr_beats`` beats. A beat is transferred in every cycle in which
``wr_valid`` and ``wr_ready`` are both 1. The first beat of an update has
``wr_first`` = 1 and carries the descriptor (``wr_stripe``, ``wr_coef``,
``wr_beats``, ``wr_tag``), which is ignored on other beats. The engine takes
``wr_beats`` - 1 modulo 128 plus one as the length, so 0 means 128. Beats are
counted, so ``wr_first`` on a beat that is not the first of an update is
ignored.

For beat k the engine forms, in each byte lane i (bits 8i+7 to 8i):

- P delta: ``P[i] = old[i] xor new[i]``
- Q delta: ``Q[i] = coef * P[i]`` in GF(2^8) with the polynomial 0x11D
  (x^8 + x^4 + x^3 + x^2 + 1)

The update takes 2b flits of local staging in the order P0, Q0, P1, Q1 and so
on. ``wr_ready`` is 0 while the core is in reset, clearing its tables or
waiting for the RESYNC exchange, while local staging is full and two beats
wait for it in the ingress unit's buffer, and while no local record can be
taken (see Transactions). So of the beats offered after local staging fills,
at most two are taken before space is freed. At the
sustained rate it is 1 in about every second cycle, because the link carries
one flit a cycle.

Link
----

Flits and credits
~~~~~~~~~~~~~~~~~

A flit is sent in a cycle with ``lnk_tx_valid`` = 1. The engine sends only
while it holds a transmit credit. It starts with no credit each time
``lnk_ready`` rises, and gains one for every cycle with ``lnk_tx_credit`` = 1.
It can hold up to 255 credits.

Each received flit (``lnk_rx_valid`` = 1) is returned by one cycle with
``lnk_rx_credit`` = 1 once the engine has consumed it. When ``lnk_ready``
rises, the engine grants its receive buffer of 16 flits by 16 such pulses, and
the link controller never sends a flit for which it holds no credit. While
``lnk_ready`` is 0 the link controller holds its flits and forgets the credits
of both directions, and the engine neither sends a flit nor returns a credit.
The engine sends nothing from the second cycle after ``lnk_up`` falls until
the second cycle after it rises.

Messages
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Message
     - Flits
     - ``ctrl``
   * - PREPARE
     - a header, then 2b delta flits P0, Q0, ... P(b-1), Q(b-1)
     - 0
   * - ANSWER (ACK or NACK)
     - 1
     - 1
   * - COMMIT
     - 1
     - 1
   * - RESYNC (request or answer)
     - 1
     - 1

A control flit may stand between any two flits of a prepare. A delta flit
carries the 256 bits of its delta unchanged.

Every header and control flit carries in bits 255 to 224 the CRC-32 of its
bits 223 to 0, and its kind in bits 223 to 220. Unused bits are 0 and are
covered by the CRC.

CRC-32 here means the polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final inversion, with the data fed most significant bit
first (bit 223 of a header, bit 255 of a delta flit). The delta CRC runs over
all 2b delta flits of a prepare in link order.

.. list-table:: Flit kinds
   :header-rows: 1

   * - Code
     - Kind
   * - 1
     - PREPARE header
   * - 2
     - ANSWER
   * - 4
     - COMMIT
   * - 5
     - RESYNC

.. list-table:: PREPARE header (``ctrl`` = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 255:224
     - Header CRC-32
   * - 223:220
     - Kind, 1
   * - 219:188
     - Stripe
   * - 187:156
     - Sequence number
   * - 155:148
     - Sender's node ID
   * - 147:141
     - Beats minus 1
   * - 140:133
     - Coefficient
   * - 132:125
     - Sender's record
   * - 124:93
     - Delta CRC-32
   * - 92
     - Notice 0 valid
   * - 91:84
     - Notice 0, the receiver's record
   * - 83
     - Notice 1 valid
   * - 82:75
     - Notice 1, the receiver's record
   * - 74:23
     - Answer, as in an ANSWER flit
   * - 22:0
     - 0

.. list-table:: ANSWER (``ctrl`` = 1), also bits 74 to 23 of a header
   :header-rows: 1

   * - Bits
     - Field
   * - 223:220
     - Kind, 2 (0 in a header)
   * - 74
     - Answer valid (1 in an ANSWER flit)
   * - 73
     - 1 for ACK, 0 for NACK
   * - 72:71
     - NACK reason: 0 lost, 1 busy, 2 no space, 3 CRC (0 for ACK)
   * - 70:39
     - Sequence number of the answered prepare
   * - 38:31
     - Record of the prepare's sender (the receiver of the answer)
   * - 30:23
     - Record of the answering engine (0 for NACK)

.. list-table:: COMMIT (``ctrl`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 223:220
     - Kind, 4
   * - 219:204
     - Notice valid bits, bit 204 + i for notice i
   * - 203:76
     - Notices, notice i in bits 203 - 8i to 196 - 8i, each the receiver's record

.. list-table:: RESYNC (``ctrl`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 223:220
     - Kind, 5
   * - 219
     - 0 for a request, 1 for an answer
   * - 218:211
     - Sender's node ID
   * - 210:179
     - Sequence number, the sender's sequence counter (see Transactions)
   * - 178:167
     - Request number, echoed from the request in an answer

Transactions
~~~~~~~~~~~~

Records 0 to 127 hold local transactions and records 128 to 255 hold peer
transactions. A local update becomes a transaction, and gets its sequence
number, when the table takes it from the head of the local queue. That is
after its last beat, after any wait there (behind a held update of its
stripe, two held in its lookup set, or no local record that it can take), and
before its prepare is sent. It takes a free local record, searching in ring
order from the one after the record taken last (record 0 after a core reset)
and stopping before the record of the oldest update whose local staging has
not been freed. The number is one more than the engine's sequence
counter. The counter holds the largest of the last local sequence number, the
numbers of the RESYNC requests and answers received (see Resets and
readiness) and the numbers seen in the peer's prepare headers, refused ones
included, in serial arithmetic on 32 bits: it takes a number where the number
lies above it, and of two numbers exactly 2^31 apart it holds the one with bit
31 set, so that both engines reach the same value. The prepare
is sent as soon as it fits in the peer's staging, the link has
credit and no transaction of the same stripe is outstanding. Of the prepares
that can be sent, the one whose update arrived first is sent first.

The peer's staging is counted in blocks. It holds 128 blocks of four beats,
and a prepare of b beats takes b/4 blocks, rounded up. The sender counts the
blocks of every prepare it has sent until the prepare's NACK arrives or its
commit notice counts as sent, in whatever order that happens, and sends a
prepare only when its blocks fit in the rest.

A received prepare is decided by the resolver against the lock that the engine
holds for its stripe:

.. list-table::
   :header-rows: 1

   * - Lock on the stripe
     - Answer
   * - None, or a local update that has not been sent (a local prepare
       refused while its delta flits still go out counts as unsent)
     - ACK once the delta CRC is checked; the lock passes to the peer
   * - A local prepare sent but not answered
     - The lower (sequence number, node ID) wins, in serial arithmetic on 32
       bits, where numbers exactly 2^31 apart count as equal; a losing peer
       prepare gets NACK (lost), a losing local one is marked lost and the
       peer's gets ACK once its delta CRC is checked
   * - A peer prepare whose delta CRC is pending
     - NACK (busy)
   * - A local transaction already acknowledged
     - NACK (busy)
   * - A peer transaction not yet committed
     - NACK (busy), counted as a protocol error
   * - No free peer record, lookup way or peer staging
     - NACK (no space)

A prepare whose delta CRC fails gets NACK (CRC) and the lock goes back to what
it was, but a local update of the stripe that waited for the prepare waits on
until a flit from the peer carries a commit notice or is the third flit after
one. An uncontended prepare is answered at most 11 cycles after its last flit:
the answer is on ``lnk_tx_*`` no later than cycle n + 11 when the last flit was
on ``lnk_rx_*`` in cycle n, transmit credit permitting.
An answer goes out as an ANSWER flit, or in the header of a prepare that
leaves in the same cycle, and takes priority over any other flit except a
RESYNC answer. Within one header the receiver applies the commit notices
first, then the answer, then the prepare.

On ACK the local transaction's deltas are drained to the north port. On NACK
(lost) it is sent again, with the same sequence number, once the winner's
commit notice has freed the stripe, or, if the engine refused the winner for
its delta CRC, as soon as a flit from the peer carries a commit notice or is
the third flit after one. On NACK (CRC) it is sent again at once, up
to the configured retry limit, after which the engine reports a fatal
integrity error. On NACK (busy) it is sent again once three flits have
arrived after the last flit from the peer that carried a commit notice, at
once if they had already arrived. On NACK (no space) it is sent again at
once. A NACK that arrives while the prepare's
delta flits are still going out does not stop them. The engine sends the
whole prepare and treats it as unsent after its last flit.

When the parity path reports a local update done (``pu_done_valid``), the
engine queues a commit notice that names the peer's record. Notices ride in the
next prepare header (two at most, sent ahead of that prepare), or in a COMMIT
flit when the link is otherwise idle or the queue holds the configured
threshold. A COMMIT flit from the engine carries at most four notices, and
notices join the queue at most one every three cycles. The engine counts a
notice as sent only once three more flits have left after the flit that carried
it, because the receiver frees the lookup way and record later in its table
pipeline than the lock. Until then the engine holds the stripe's lock, the
lookup way, the record and the peer staging share, so a prepare that needs any
of them has its header at least three flits behind the notice. When the link
would otherwise be idle in those three slots, the engine fills them with empty
COMMIT flits (no notice valid bit set), which a receiver drops without counting
an error. A received notice frees the peer transaction's record, lock, way and
staging.

A header or control flit whose CRC fails is dropped. The engine then sets the
fatal integrity error, stops sending prepares and refuses every received
prepare with NACK (busy), until a core reset.

Ordering where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests meeting on
     - Outcome
   * - One stripe, local and peer prepares crossed
     - Exactly one survives, by the resolver table; both engines decide alike
   * - One stripe, two local updates
     - The second waits at the head of the local queue until the first's
       commit notice counts as sent (three flits after it left); later local
       updates wait behind it
   * - One stripe, a local update and an acknowledged peer transaction
     - The local update waits until the peer's commit notice arrives
   * - One stripe, a replayed peer transaction and a local transaction
     - The local transaction drains after the replay's ``pu_done``
   * - Two stripes, local updates ready to be sent
     - Their prepares leave in arrival order
   * - Two stripes, local updates acknowledged in another order than they
       arrived
     - Each drains once acknowledged, in acknowledgment order
   * - One lookup way or record, freed by a sent notice and needed by a new
       prepare
     - The new prepare's header leaves at least three flits after the notice
   * - One prepare, its delta flits and its NACK
     - The prepare is sent whole, then becomes unsent
   * - One lookup set, operations in consecutive cycles
     - Each gets its own way; a pending insert of the same stripe counts as a
       hit
   * - One header, notices, an answer and a prepare
     - Notices first, then the answer, then the prepare
   * - A RESYNC answer and any other flit to send
     - The RESYNC answer leaves first
   * - A RESYNC request received while waiting for an answer
     - The request is answered, then a new request is sent
   * - One staging bank, ingress, transmit and drain
     - Each has a fixed slot, none waits for another
   * - One register, written from the ring while the core reads it
     - The core sees the old or the new value whole, never a mix

Drain to the parity path
------------------------

Each drained update is sent as one descriptor flit followed by its 2b delta
flits P0, Q0, P1, Q1 and so on. Local updates drain in acknowledgment order,
each once it is acknowledged and holds its stripe's lock, so a later update
may reach the north port before an earlier one of another stripe.

.. list-table:: ``pu_tag``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Flit kind: 0 descriptor, 1 P delta, 2 Q delta
   * - 61
     - Replay: the flit comes from peer staging after a failover or the
       peer's RESYNC
   * - 60
     - Last flit of the update
   * - 59:52
     - Origin node ID: for a local update the engine's own, for a replay the
       one in the update's prepare header
   * - 51:20
     - Sequence number
   * - 19:12
     - Record, to be returned on ``pu_done_record``
   * - 11:7
     - 0
   * - 6:0
     - Beat index (0 on the descriptor)

.. list-table:: Descriptor flit, ``pu_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Stripe
   * - 39:32
     - Coefficient
   * - 46:40
     - Beats minus 1
   * - 54:47
     - Host tag (0 for a replay)
   * - 255:55
     - 0

A replayed update rebuilds each Q delta as the coefficient times its P delta.
The parity path must keep the (origin node ID, sequence number) of every
update it has applied, durably with the parity, and skip replay flits of an
update that it has already applied. Without that, an update applied before a
failover would be applied twice.

Resets and readiness
--------------------

Both resets are asynchronous at the pins and enter through two-stage
synchronizers. ``rst_n`` must stay low for at least 50 ns (5 ``ring_clk``
cycles), so that the ring side sees it and drops a transfer in flight before
the core samples again. ``ring_rst_n`` must stay low for at least 20 ns
(2 ``ring_clk`` cycles). From power-up the outputs are undefined until the
reset has acted: within 4 ``clk`` cycles of ``rst_n`` falling, after the two
synchronizer stages and the output registers.

.. list-table::
   :header-rows: 1

   * - Event
     - What the engine does
   * - Core reset (``rst_n``)
     - Every core flop returns to its reset value, every transaction is lost,
       ``lnk_ready``, ``wr_ready`` and ``pu_valid`` are 0. After the reset
       the engine writes all 256 lookup sets invalid (256 cycles), receives
       the whole configuration from the ring side, raises ``lnk_ready``,
       grants its receive credits, and sends a RESYNC request. ``wr_ready``
       and the ready status follow the RESYNC answer.
   * - Ring reset (``ring_rst_n``)
     - The registers return to their defaults, ``ring_out_frame`` is 0, and
       the defaults reach the core through the configuration handshake. A node
       ID of 0 stops link traffic until a new one is written. The firmware
       must then write ``EPOCH`` and ``NODE`` as given below.
   * - Both together
     - As a core reset, with the default configuration

When its node ID becomes 0, the engine lowers ``lnk_ready`` only after the
flits it has already chosen have left (they wait for ``lnk_up`` if it is 0),
and keeps it at 0 while the node ID is 0. If the node ID goes to 0 without a
core reset (a ring reset alone), ``lnk_ready`` falls, the engine keeps its
transactions and forgets its transmit credits, and it goes on consuming its
receive buffer. A prepare cut by the fall goes on from where it stopped once
``lnk_ready`` is back. The engine raises ``lnk_ready`` again only with a
non-zero node ID and an empty receive buffer. While the peer's node ID equals
its own, it sends no prepare, answers every prepare with NACK (busy) and sets
the node ID conflict status.

The ``EPOCH`` register outlives a core reset. A core reset raises it by two,
or by three if it is even, to an odd value, and it is kept at least two above
bits 31:24 of the engine's sequence counter: whenever those bits lie from one
below it to 128 above it on 8 bits, it is raised to two above them (a RESYNC
exchange can carry the counter 2^31 forward). The core takes its value once
after each core reset, with the first non-zero node ID (or the failover
command), and restarts its sequence counter at ``EPOCH`` times 2^24. The
counter then takes the RESYNC answer's number as given in Transactions.

The firmware must keep a copy of ``EPOCH`` in non-volatile memory. It reads
``EPOCH`` at least every 8 ms and whenever the engine becomes ready, and it
replaces the copy with the value read unless that value lies earlier in serial
order than the copy. After every ring reset, alone or with a core reset, it
writes the copy to ``EPOCH``, raised by one if it is odd, before it writes
``NODE`` or the failover command, and then keeps two more than the value
written as its copy.

Between restarts the counter moves by at most 2^24 numbers in 8 ms (two a
cycle), so the lead of two keeps a copy up to 8 ms old above every number that
the engine has given, and the restart lies above them. Only a restart of the
peer in those 8 ms can step the counter further, and the peer's own copy, read
when it became ready, lies above the numbers given since. The RESYNC exchange
carries the restarted counter above every number that the peer has seen, and
when both engines are reset together each counter takes the other's restart. The firmware writes even values and a core
reset alone steps to an odd one, so a restart that the firmware has not read
never shares its request number with the next one that it writes, and the two
added after each write keep the firmware's own restarts apart when the engine
is reset again before it becomes ready. A restart thus lies at most five epochs
above the top byte of the counter before it, plus two for each ring reset since
the copy last took a value read. Without this duty, sequence numbers and
request numbers can repeat after a reset of both kinds.

Each RESYNC request carries a 12-bit request number. Its upper 8 bits are the
epoch that the core took after its last core reset, and its lower 4 bits
count the requests sent since that reset, and are 0 in the first request
after it. Until an answer whose upper 8 bits equal those of its current
request arrives, the engine drops every received flit other than RESYNC
without checking its CRC, and it ignores an answer with other upper bits. A
RESYNC flit whose CRC fails while it waits sets the fatal integrity error.
Matching on the epoch alone lets two engines whose cores were reset together
both end their wait, since each answers the other's first request and then
sends a second. A RESYNC answer that arrives while the engine is not waiting
is ignored and counted in ``PROTOCOL_ERRORS``, so a reset of both cores
together counts such errors.

An engine that receives a RESYNC request abandons the prepare it is sending,
drops a partly received prepare, replays the peer's acknowledged transactions
to the north port and frees the rest, returns its own transactions whose drain
has not started to unsent, and drops its queued commit notices and answers.
Flits already chosen can still leave up to 5 cycles after the request is on
``lnk_rx_*`` (later if received flits wait ahead of it). A drain has started
once the drain unit has taken the transaction from the table, which can be up
to three updates ahead of the north port, so up to three acknowledged
transactions next in line are drained, not sent again. A transaction returned
to unsent gets a new sequence number when it is sent again, and its old number
is not used again, so numbers can skip.

The engine sends the RESYNC answer, with the request's number, before any
other flit and only once every replay of the peer's transactions has had its
``pu_done`` and its peer staging is empty. With no peer transaction held, none
received in part, pending or acknowledged, it answers within 11 cycles of the
request's arrival on ``lnk_rx_*``, transmit credit permitting, and sends no
other flit until the actions above have taken effect. The receiver's counter
takes the request's number, and the requester's takes the answer's, as given
in Transactions, so the exchange leaves both counters equal; the answer can
leave before the receiver's counter has taken the request's number. An engine that receives a request while it waits for its own
answer handles and answers it the same way and then sends a new request. If
an answer with its current number arrives before that new request has left,
the engine accepts it and sends no new request.

Failover
~~~~~~~~

The failover command puts the engine in solo mode until the next core reset.
It stops sending, drops a partly received prepare, replays every acknowledged
peer transaction to the north port, and drains its own transactions without a
mirror. A replayed transaction keeps its stripe's lock until its
``pu_done``, so an own transaction of that stripe drains after it. A failover
given while the engine waits for a RESYNC answer ends the wait, so a lone
controller serves writes after a reset. Without a RESYNC answer (a failover
during the wait) the sequence counter keeps the value it restarted from. In
solo mode the engine drops every received flit, without checking its CRC, and
returns its credit.

Register ring
-------------

A ring frame is 48 bits and moves one station per ``ring_clk`` cycle. The
engine's station number is the parameter ``RING_STATION`` (default 0).

.. list-table:: Ring frame
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - Operation: 0 idle, 1 read, 2 write, 3 response
   * - 45:40
     - Station
   * - 39:32
     - Register
   * - 31:0
     - Data

A read or write to the engine's station comes out of ``ring_out_frame`` two
``ring_clk`` cycles after it entered, turned into a response with the
register's value (after the write, for a write). Every other frame passes
through unchanged with the same two-cycle delay. A frame that enters while the ring reset
is in force, including the two ``ring_clk`` cycles in which its synchronizer
releases it, is dropped and must be sent again. Unknown registers and unused
bits read 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x50434501
     - Block identification
   * - 0x01
     - ``NODE``
     - RW
     - 0
     - 7:0 node ID, 0 when not configured
   * - 0x02
     - ``LINK``
     - RW
     - 0x00000308
     - 4:0 commit notice threshold, 11:8 delta CRC retry limit
   * - 0x03
     - ``COMMAND``
     - WO, reads 0
     - 0
     - bit 0 failover, bit 1 clear counters; each is a pulse
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bit 0 ready, 1 solo, 2 fatal integrity error, 3 node ID conflict
       or unset, 4 ``lnk_ready`` is 0, 5 waiting for RESYNC, 6 configuration
       in transfer
   * - 0x05
     - ``PEER``
     - RO
     - 0
     - 7:0 peer's node ID from its last RESYNC, 0 after a core reset until a
       RESYNC arrives
   * - 0x06
     - ``EPOCH``
     - RW
     - 0
     - 7:0 restart epoch, the top byte of the sequence number that the core
       restarts from (see Resets and readiness)
   * - 0x08
     - ``PREPARES_SENT``
     - RO
     - 0
     - 15:0 prepare headers sent
   * - 0x09
     - ``ACKS_RECEIVED``
     - RO
     - 0
     - 15:0
   * - 0x0A
     - ``NACKS_RECEIVED``
     - RO
     - 0
     - 15:0
   * - 0x0B
     - ``ACKS_SENT``
     - RO
     - 0
     - 15:0
   * - 0x0C
     - ``NACKS_SENT``
     - RO
     - 0
     - 15:0
   * - 0x0D
     - ``PROTOCOL_ERRORS``
     - RO
     - 0
     - 15:0
   * - 0x0E
     - ``CRC_ERRORS``
     - RO
     - 0
     - 15:0 delta CRC failures received
   * - 0x0F
     - ``COMMITS``
     - RO
     - 0
     - 15:0 local updates committed

Counters wrap at 16 bits and clear on the clear counters command or a core
reset. Status and counters are copied to the ring side through a handshake, so
a read shows the core's state of up to 20 ``ring_clk`` cycles before.
Configuration written on the ring reaches the core within 10 ``ring_clk``
cycles, and the core sees it whole. Commands written within one transfer time
(about 7 ``ring_clk`` cycles) of each other are merged into one pulse of each
command bit, and a command written within 3 ``ring_clk`` cycles after a core
reset ends can be dropped.
