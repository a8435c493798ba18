Hairstreak-PCE specification
============================

Hairstreak-PCE is one parity commit engine of the interconnect chip of a
dual-controller storage array. Before the local controller changes parity, the
engine forms the parity deltas of the update, mirrors them with the stripe
intent to the peer controller over one link and waits for the peer's
acknowledgment. It then hands the deltas to the local parity update path. It
also keeps the peer's mirrored deltas until the peer commits, and applies them
locally if the peer fails. The chip carries two engines, one per peer link.

The block ``pce`` is implemented flat in ASAP7 at 1.0 GHz, with about 50,000
standard cells and 18 SRAM macros. What you see at its ports and registers,
including the flit and tag formats, is specified in :doc:`interface`. This page
gives the design behind it and derives its sizes and margins. Where
:doc:`interface` already states a fact, this page refers to it.

Data flow
---------

An update enters at the west edge as 1 to 128 beats of old and new data. For
each beat the ingress unit forms a P delta and a Q delta and writes them to
local staging as two flits. After its last beat has arrived, the update becomes
a transaction in the table and gets a sequence number, and the framer sends a
PREPARE to the peer, a header followed by the delta flits read back from
staging.

The peer's deframer checks the prepare, writes its P deltas to peer staging and
passes the header to the table pipeline, where the collision resolver decides
the answer. On ACK the local commit unit drains the deltas to the north port.
When the parity path reports the update applied, a commit notice goes to the
peer, which frees its copy. If the firmware declares the peer gone, the engine
applies the peer's acknowledged updates from peer staging itself.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Ingress
     - ``pce_ingress``
     - West port registers, a buffer of two beats, P delta (XOR) and Q delta
       (GF(2^8) multiply by ``wr_coef``) in ``Q_LANES`` byte lanes, delta
       CRC-32, staging writes
   * - Delta staging
     - ``pce_staging``
     - Local staging (8 macros) and peer staging (4 macros), bank rotation,
       ring-buffer pointers, transmit read-ahead queue
   * - Transaction table
     - ``pce_txn_table``
     - Stripe lookup, records, record state array in flops, free-record
       bitmap, Lamport sequence counter, the table pipeline, the lookup sweep
       after reset, peer staging accounting
   * - Collision resolver
     - ``pce_resolver``
     - Sequence compare and lock update in one cycle, with forwarding
   * - Link framer
     - ``pce_framer``, ``pce_deframer``
     - Transmit arbitration, header and control CRC, credits, east port
       registers, parsing, CRC checks, peer staging writes and free list,
       credit return
   * - Commit
     - ``pce_commit``
     - Drain of local deltas to the north port, ``pu_done`` handling, commit
       notice queue, replay of peer staging with Q rebuilt from P, engine mode
       (sweep wait, RESYNC wait, ready, solo, fatal)
   * - Register ring
     - ``pce_ring_node``, ``pce_regs``
     - Ring frame pipeline, registers in the ring domain, handshakes to the
       core
   * - Wrappers
     - ``pce_sram_256x128``, ``pce_sram_256x64``, ``pce_sram_256x34``,
       ``pce_clock_gate``, ``pce_sync``, ``pce_reset_sync``,
       ``pce_handshake``
     - One module for each kit macro, clock gate and synchronizer

The parameter ``Q_LANES`` sets the number of Q-delta multiplier lanes. It is 16
by default and may be 16 to 32. At 16 lanes a Q beat takes two cycles.

Table pipeline
--------------

Received prepares, delta CRC results, commit notices and local prepares share
one pipeline through the transaction table, one operation a cycle. A received
prepare runs as follows, with cycle 0 the cycle in which its header is in the
east input register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - RX
     - Header in the input register
   * - 1
     - HEAD
     - Header in the receive head register, its CRC checked and its fields
       parsed into a message
   * - 2
     - ISS
     - Message decoded, set hash, operation issued
   * - 3
     - DEC
     - Lookup address from the issue register to the four lookup macros.
       The message's commit notices, answer and delta CRC result act on the
       record states
   * - 4
     - LK
     - Lookup read, registered next to the macros
   * - 5
     - HIT
     - Tag compare against the four ways and the pending writes, record
       address of the hit or of a new record
   * - 6
     - REC
     - Record read, registered
   * - 7
     - RES
     - Sequence compare and lock update in the state array, forwarded to the
       next operation, ACK or NACK written to the answer queue
   * - 8
     - SEL
     - Transmit select, answers first, flit built
   * - 9
     - STG
     - Flit in the stage register
   * - 10
     - TX
     - Answer with its CRC in the east output register, on ``lnk_tx_*``

The lookup address comes from a register, because the issue decision and a
wire across the table do not fit in one cycle in front of the macros' address
pins. Every effect of a taken message waits for DEC with it, so the notices,
the answer and the CRC result meet the operations in the pipeline in the same
order as the prepare that carries them.

The lookup and record macros are single-port, so their write-backs wait in a
queue. To avoid two operations choosing the same way, HIT compares the set and
tag of every write between HIT and its write-back, queued ones included; the
queued writes' sets are compared at LK and registered, so that the record
address at HIT waits only for the tag compare. A
matching tag counts as a hit, and a way reserved by a pending insert counts as
taken. RES forwards its state change to the operation behind it, so two
prepares to one stripe in consecutive cycles are decided in order. An
operation is issued only while both write queues can take every write still
to come, and a local operation also leaves room for one received prepare, so
received prepares are taken as they arrive.

The delta CRC of a prepare is known two cycles after its last flit is in the
input register and acts at DEC a cycle later. For the shortest prepare (a
header and two delta flits in cycles 0 to 2) that is cycle 5, before RES, so
the answer is decided at once. For a longer prepare RES holds the lock as
pending and the CRC result enters the pipeline later as a second operation at
the state array. The answer is on ``lnk_tx_*`` 7 cycles after the last flit
was on ``lnk_rx_*`` for 2 to 128 beats, and 9 cycles after it (11 after the
header) for one beat. The limit is 11 cycles, counted as stated in
:doc:`interface` (Transactions), which leaves 2 cycles for an operation that
is ahead in the pipeline, or 4 cycles for 2 to 128 beats.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - Local staging
     - ``fakeram_256x128``
     - 8
     - 4 banks of two macros (low and high 128 bits), 1,024 flits (32 KB)
   * - Peer staging
     - ``fakeram_256x128``
     - 4
     - 2 banks of two macros, 512 P-delta flits (512 beats)
   * - Records
     - ``fakeram_256x64``
     - 2
     - One 128-bit record per address, low and high half
   * - Stripe lookup
     - ``fakeram7_256x34``
     - 4
     - One macro per way, 256 sets

Every macro is single-port with one access a cycle. Its read data is valid 218
ps after the clock edge in its typical-only Liberty, or 240 ps with the 10%
derate that sign-off applies, and the wrapper registers it next to the macro.
An address presented in cycle t therefore gives registered data in cycle t+2.
A write and a read of one address in the same cycle return the old data. No
reset clears a macro.

Staging
~~~~~~~

Local staging is a ring buffer of flits in allocation order. Flit f is in bank
f mod 4, row f div 4, and an update of b beats takes 2b flits in the order P0,
Q0, P1, Q1 and so on. In cycle t, bank (t + s) mod 4 belongs to stream s, with
s = 0 for transmit reads, 1 for drain reads, and 2 and 3 for ingress writes.
Each stream walks the ring in order, so once aligned (at most 3 cycles after a
restart) it keeps its bank every cycle and never waits for another stream.
Ingress writes one flit a cycle on average, which is the link rate. The drain
takes transactions in acknowledgment order, so it jumps to each one's start
flit and realigns its bank slot there.

A prepare takes 257 link cycles but reads only 256 flits, and control flits
pause the link too. Transmit reads therefore fill a read-ahead queue of at
least 4 flits plus the read latency, so the read stream keeps its slot while
the framer pauses.

Peer staging keeps only the P deltas, because the Q delta of each byte is the
P delta times the member coefficient, which the record keeps. Its flit f is in
bank f mod 2, row f div 2. It has one writer (the deframer, which never
stalls) and, only after a failover or the peer's RESYNC, one reader.

Peer staging is divided into 128 blocks of four beats. A prepare links the
blocks that it takes into a chain as its P deltas arrive, and its first block
names its peer record (128 plus the block). A freed record's chain joins the
deframer's free chains whole, so space freed in any order can be used at
once. Blocks are taken from one free chain until it ends, and then from
another. The reader follows the chain.

Record format
~~~~~~~~~~~~~

A record is 128 bits, bits 63 to 0 in the low macro and 127 to 64 in the high
one. It stores the lookup set and way rather than the stripe, because set and
tag give back the whole stripe.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Lookup set
   * - 9:8
     - Lookup way
   * - 41:10
     - Sequence number
   * - 51:42
     - Staging start, as a flit index in local staging, or as the first beat
       of the record's first block in peer staging
   * - 58:52
     - Length, beats minus 1
   * - 66:59
     - The other engine's record (from the ACK for a local record, from the
       header for a peer record)
   * - 74:67
     - Host tag (local record) or coefficient (peer record)
   * - 106:75
     - Delta CRC-32
   * - 127:107
     - Spare, written 0

Owner, state and lock bits of all 256 records live in a flop array beside the
table. A commit notice releases the stripe lock at DEC, and the
resolver reads the current state without waiting for the record macro's port.
The notice's lookup way returns to the free pool only at RES, and its record
and staging blocks at the end of DEC.

Lookup format
~~~~~~~~~~~~~

The set index of stripe S is the XOR of its four bytes, S[31:24] ^ S[23:16] ^
S[15:8] ^ S[7:0], and the tag is S[31:8]. For example, stripes 0x00000012 and
0x00001200 both fall in set 0x12.

.. list-table:: Lookup entry (34 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - Valid
   * - 32:9
     - Tag, stripe bits 31 to 8
   * - 8:1
     - Record index
   * - 0
     - Spare, written 0

Ways 0 and 1 of every set hold local entries and ways 2 and 3 peer entries. A
hit counts only if its record is allocated in the free-record bitmap, which
keeps a stale entry harmless. A peer entry is not cleaned when its record is
freed, because the record can be given to the next prepare at once. Flops
beside the table keep the set and way where each peer record was last
inserted, and a peer entry counts only there. An update on a stripe whose
peer transaction was refused or has ended therefore finds no peer lock there,
and a peer prepare to that stripe is decided as if the stripe had never held
one.

Link protocol
-------------

The flits, their kinds and field positions, the credits and the CRC-32
definition are given in :doc:`interface` (Link). The link controller delivers
flits in order and without loss, because it retries link errors itself.

Normal operation
~~~~~~~~~~~~~~~~

Local updates are numbered by a Lamport rule and sent as given in
:doc:`interface` (Transactions), and rule 4 of Decisions keeps a second update
of a stripe back. The sender computes the delta CRC at ingress, so a prepare
leaves only after its whole update has arrived.

The receiver decides every prepare with the resolver table in :doc:`interface`
(Transactions), where the lower (sequence number, node ID) pair wins. Both
engines apply the same order to the same pair, so exactly one of two crossed
prepares survives. The loser keeps its staging and its sequence number and is
sent again as given there.

A lock that passes to a peer prepare is pending until the prepare's delta CRC
is known. The CRC result then either confirms the lock and sends ACK, or
restores the state that the lock replaced and sends NACK (CRC). While a lock is
pending, every other prepare to the stripe gets NACK (busy).

Answers and commit notices ride in prepare headers where they can, as given
in :doc:`interface` (Transactions), so back-to-back prepares in one direction
keep the link at one flit a cycle.

Admission limits
~~~~~~~~~~~~~~~~

Each engine holds at most 128 local transactions (records 0 to 127) and at most
2 local entries in any lookup set (ways 0 and 1). It counts the peer's free
staging blocks, as given in :doc:`interface` (Transactions), from the
prepares it has sent, those refused and the notices it has sent, and sends a
prepare only when its blocks fit. A conforming peer therefore
never runs out of records, ways or staging. The receiver still never
back-pressures the link. A prepare that finds no room is consumed, discarded
and answered with NACK (no space), so commit notices never wait behind data
that waits for the space they would free.

CRC handling
~~~~~~~~~~~~

A delta CRC failure is answered with NACK (CRC), and the sender sends the
prepare again, up to the retry limit in the ``LINK`` register. A header or
control flit whose own CRC fails cannot be trusted. The engine drops it and
enters the fatal state described in :doc:`interface` (Transactions), after
which the firmware fails over or resets. The link is reliable, so such an
error means corruption inside an engine.

RESYNC
~~~~~~

A core reset loses every transaction, so the engine sends a RESYNC request
before any prepare. The peer's actions and the drop rule while waiting are
given in :doc:`interface` (Resets and readiness), and the reasons are in
Decisions below. After a core reset the counter restarts at the restart epoch
times 2^24. The ring side keeps the epoch two above the top byte of the
counter, and after a ring reset the firmware writes back a copy of it that is
at most 8 ms old, so the restart lies above every number that the engine used
before the reset, in solo mode too, where the peer saw none of them. Only a
restart of the peer in those 8 ms can step the counter past the copy, and the
exchange then brings the numbers given since from the peer. Each engine's
counter takes the number of every RESYNC request and answer that it receives
as it takes a peer prepare's (interface, Transactions): the larger in serial
order, and of two numbers exactly 2^31 apart the one with bit 31 set, which
both engines choose alike. A RESYNC exchange thus leaves the two counters
equal, at the larger of the restarted counter and the other engine's, however
far apart a long solo mode has carried them; when both cores are reset
together, each takes the other's restarted counter. Between exchanges each
counter stays within the numbers that the two engines have given and not yet
seen from each other, and moves forward only by numbers given. A larger step
comes only at a restart, which lies at most five epochs above the counter's top
byte before it (a core reset raises ``EPOCH`` by two, or by three if it is
even), plus two for each ring reset since the firmware's copy of ``EPOCH``
last took a value read, or at the exchange after it, which carries the
counter to the other engine's. A restart whose firmware keeps its duty
steps the counter no further, so an (origin, sequence number) key recurs only
after the numbers given since it, with those steps, have carried the counter
through all 2^32 numbers. The resolver counts numbers exactly 2^31
apart as equal, so the node ID decides and both engines still decide every
crossing alike (interface, Transactions).

The answer time is given in :doc:`interface` (Resets and readiness). The
engine's bulk actions on the table must have taken effect before it decodes
the next received flit. With no peer transaction held, none received in part,
pending or acknowledged, the bulk actions find nothing to replay, so the
answer does not wait for them while the table finishes its operations in
flight. Until they have taken effect the engine sends no other flit and
decodes no received one, so seen from the link the answer follows the bulk
actions.

Failover and solo mode
~~~~~~~~~~~~~~~~~~~~~~

Failover is a self-clearing ring command, because the firmware decides that
the peer is gone. The engine then enters solo mode as given in
:doc:`interface` (Failover). Replayed flits carry the replay flag, and their Q
deltas are rebuilt as the coefficient times the P delta. Solo mode ends only
with a core reset.

Decisions
---------

These rules settle what the plan left open, what the design review and a
second review of the plan found, and what the protocol models showed. Cases
M1 to M7 and P1 to P3 are listed in Protocol models.

1. Records 0 to 127 are local and 128 to 255 are peer records. Lookup ways 0
   and 1 hold local entries, ways 2 and 3 peer entries. At most one local and
   one peer transaction exist for a stripe.
2. The receiver gives every prepare header that fits its blocks of peer
   staging, and the first block names the peer record. A commit notice, or a
   refusal by the resolver (busy, lost) or by the delta CRC, frees the record
   and its blocks in any order, for the next prepare. A prepare refused while
   its delta flits still arrive frees its blocks after its last flit. The
   sender counts blocks as the receiver takes and frees them, so a conforming
   sender never gets NACK (no space).
3. An acknowledged local transaction starts its drain once it holds its stripe
   lock, in acknowledgment order. The local staging free pointer passes over
   consecutive allocations whose last flit the drain has read, which can be
   before the north port takes it, and the drain stream realigns its
   bank slot at each jump, in at most 3 cycles. A drain in allocation order
   deadlocks with two stripes (case M7). A local update takes its record in
   ring order and never passes the record of the oldest allocation still in
   local staging, so the records from there to the last one taken hold their
   staging in arrival order. The free pointer walks these records, stepping
   over those that an earlier pass left held, and the sender picks the first
   ready one from there. An update whose ``pu_done`` is late therefore holds
   only its own record.
4. The sender holds a local transaction's stripe lock, lookup way, record and
   share of the peer staging count until its commit notice counts as sent,
   three flits after the flit that carried it. A second local update to the
   stripe waits at the head of the local queue until then, and later updates
   wait behind it. Only the way, record and staging share need the three
   flits (rule 5). Holding the lock as long is a simplification.
   A receiver that has freed the stripe on such a notice can send its own
   prepare of the stripe inside those three flits and get NACK (busy). Every
   other lock that makes a conforming engine answer busy is one that the
   sender has seen and waits for, so the sender sends a prepare refused as busy
   again three flits after the last notice, which the peer sends even on an
   idle link. A peer in the fatal state refuses every prepare as busy, and the
   prepare is then repeated once per answer until the firmware fails over or
   resets. A prepare refused for no space, which a conforming sender never
   gets (rule 2), is sent again at once.
5. In the table pipeline a commit notice releases the stripe lock at DEC. Its
   lookup way returns to the free pool only at RES, so a prepare ahead of it
   in the pipeline cannot take that way (case P1). Its record and staging
   blocks return at the end of DEC, in time for the deframer's fit check of
   a header three flits behind the notice. A prepare that reaches HIT
   before the notice's RES sees the way as taken, which is why the sender
   leaves three flits between the notice and a prepare that needs that way,
   record or staging (case P2). A prepare sent closer may get NACK (no space).
6. Within one prepare header the receiver applies the commit notices first,
   then the piggybacked answer, then the prepare.
7. A NACK (lost or busy) may arrive while the sender is still sending that
   prepare's delta flits. The sender finishes the prepare, gives back the
   prepare's blocks in its count of peer staging when the NACK arrives, and
   treats the prepare as unsent after its last flit (case M1).
8. Every RESYNC request carries a request number made of the restart epoch
   and a count of requests since the core reset (see :doc:`interface`, Resets
   and readiness), so it differs from the engine's previous request in any
   order of resets. The answer echoes it. A waiting engine ignores an answer
   with another epoch, so an answer to a request sent before a second core
   reset, with or without a ring reset, cannot end the wait (case M3). A
   RESYNC answer received while not waiting is a protocol error.
9. An engine that receives a RESYNC request abandons the prepare it is sending
   and drops a partial received prepare. It replays the peer's acknowledged
   transactions with the replay flag and frees the peer's other transactions.
   It returns its own transactions whose drain has not started to unsent, to
   be prepared again, lets draining ones finish without a commit notice,
   drops its queued notices and answers, and restarts its count of the
   peer's staging. It sends the RESYNC answer before any other flit, and only
   once every replay has had its ``pu_done`` and peer staging is empty,
   because the reset engine restarts with every lock and all of that staging
   counted free (case M5). An engine that receives a request while it waits
   for its own answer handles and answers it, then sends a new request,
   because the peer's reset may have lost its first one (case M4).
10. The failover command also ends the RESYNC wait. Once the lookup sweep is
    done and the configuration is loaded, an engine in solo mode raises
    ``wr_ready`` and the ready status without an exchange.
11. In solo mode, and after a RESYNC request, a replayed peer transaction keeps
    its stripe lock until its ``pu_done``. An own transaction of that stripe
    drains after it, so the north port never interleaves the two (case M2).
12. Every north-port flit carries the origin node ID, sequence number, beat
    index and replay flag in ``pu_tag``, and every drained update starts with a
    descriptor flit. The parity path must apply each beat and record its
    (origin, sequence number) in one atomic step, skip replayed flits it has
    already applied, and finish or discard the flits it accepted before an
    engine's core reset before that engine sends its RESYNC request (see
    :doc:`integration`).
13. Header and control flits carry a CRC-32 of their other 224 bits in bits 255
    to 224, and the delta CRC covers the delta flits in link order, with the
    CRC-32 defined in :doc:`interface`.
14. While ``lnk_ready`` is 0 without a core reset (the node ID went to 0 after a
    ring reset), the engine keeps its transactions, forgets its transmit
    credits and goes on consuming the flits in its receive buffer. It raises
    ``lnk_ready`` again only with a non-zero node ID and an empty receive
    buffer, so that the 16 credits it grants are free. The firmware must write
    back the same node ID after a ring reset alone. A new node ID needs a core
    reset too, because crossed prepares must be ordered by one node ID on both
    sides.

Protocol models
---------------

The link messages and the table pipeline were checked in Murphi before their
RTL was written, and the restart epoch's rules were checked in a third model
when they changed. ``make model`` checks all three with rumur outside CI, on 4
threads, and fails a run that does not finish within 300 s. The message model
is also run with two stripes, a variant that make generates from the same
file.

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - Model
     - Size
     - States
     - Time
   * - Messages (``model/pce_messages.m``)
     - 2 engines, 1 stripe, 2 updates per engine (2 beats, then 1), 2 local
       and 2 peer records, peer staging of 2 beats, link depth 4, sequence
       numbers modulo 8 starting at 6 so that they wrap, request numbers
       modulo 4, up to 2 faults (a core reset of either engine or one
       controller death), 1 delta CRC failure
     - 3,641,928
     - 187 s, of which 24 s search and the rest liveness
   * - Messages, two stripes
     - As above with 2 stripes, no reset or death, 1 delta CRC failure
     - 1,761,638
     - 83 to 136 s (121 s in the last run)
   * - Table pipeline (``model/pce_table_pipeline.m``)
     - 1 lookup set with 4 ways, 3 stripes of that set (0x00000012,
       0x00001200, 0x00120000), 2 local and 2 peer records, write-back queue
       of 4, one operation or a bubble each cycle
     - 12,883,733
     - 188 to 199 s
   * - Restart epoch (``model/pce_epoch.m``)
     - 2 engines, sequence numbers of a 5-bit epoch over 1 bit of count
       (modulo 64, two numbers in an epoch), up to 3 resets of any kind
       (core, ring or both), 5 numbers given, 1 controller death
     - 26,425,055
     - 90 to 103 s

The message model checks that no two transactions drain to parity on one
stripe at once (a local drain or a peer replay, on either engine), that a
stripe has at most one local and one peer transaction, that no update is
applied twice, and that updates of one stripe from one origin apply in order.
It also checks that the protocol never drops the last copy of an accepted
update, that a single fault never loses one, and that no state deadlocks. Its
liveness property requires that from every reachable state, once faults stop,
a state can be reached in which both tables are empty and every accepted
update is applied. A message that a state does not expect is an error.

The pipeline model runs the pipeline cycle by cycle with its lookup, records,
state array, write-back queue, pending-write compare and forwarding. It checks
that no live record loses its lookup entry, that the answer of every operation
at RES equals that of an unpipelined reference executing the same operations
in order, that the tables equal the reference whenever the pipeline is empty,
and that no state deadlocks. With the pending-write compare at HIT removed it
was seen to fail, losing a lock.

The epoch model holds each engine's counter, its ``EPOCH`` register, the
firmware's copy and the numbers that the engine has given. An epoch holds the
numbers that the counter may move by between two reads of ``EPOCH``, which
the model enforces on each counter while the firmware reads at any time and
at every readiness. Every number given is taken as applied. It checks that no
mirrored update takes a key that an earlier update of its origin holds (in
solo mode no replay can follow, so a repeated key there is not an error), and
that no restart repeats the request number of one whose answer can still
arrive. The same file, with a lead of one and the firmware writing any value
later than the last one that ``EPOCH`` held, fails on a repeated key after
restarts of both domains of each engine in turn, 15 and then 14 epochs ahead,
each carried to the other engine by its exchange; ``make`` generates that
variant and requires the failure. The model leaves out the transactions, the
status copy's delay and the peer's view of numbers in flight, and it gives a
number only while both engines are ready or the engine is in solo mode.

The message model leaves out credits (a bounded in-order queue stands in),
flit timing, lookup ways, local staging space, the beats inside a prepare (one
header and one delta flit), the COMMIT threshold (a COMMIT flit may leave at
any time), ring configuration, the restart epoch (a core reset restarts the
counter at 0, and RESYNC requests and answers raise the counter as in the
design),
header and control CRC errors, the retry limit,
failover while the peer is alive, three or more faults in one run, and resets
or deaths with two stripes. Its parity path applies a whole update atomically,
not each beat. It refuses a prepare at the resolver without allocating peer
staging and gives back the newest allocation on a delta CRC failure, where the
design frees a refused prepare's blocks to its free list (rule 2). Both leave
the sender's count equal to the receiver's.

The pipeline model leaves out sequence numbers (a peer prepare operation
carries whether it wins the compare), the HDR, SEL and TX stages (answers are
compared at RES), the record fields other than set and way, more than one set,
and the sender's timing, since operations arrive in any cycle that the
admission limits allow. Neither model checks rule 4's three-flit gap or its
holding of the lock.

Each counterexample that the checker found on the plan as written is a case
of the testbench run named below. M6 is a double fault and has no fix.

.. list-table::
   :header-rows: 1
   :widths: 6 64 12 18

   * - Case
     - What it checks
     - Fixed by rule
     - Run
   * - M1
     - Crossed one-beat prepares to one stripe, both headers sent first. The
       loser gets NACK (lost) before its delta flits, finishes them, waits for
       the winner's notice and resends with the same sequence number, with no
       protocol error.
     - 7
     - crossing
   * - M2
     - After a failover the survivor replays the dead peer's acknowledged
       two-beat update and drains its own update of that stripe only after
       the replay's ``pu_done``, never interleaved at the north port.
     - 11
     - failover
   * - M3
     - A core is reset again before the answer to its first RESYNC request
       arrives. It ignores that answer, drops every other flit and runs only
       after the answer to its second request.
     - 8
     - resets
   * - M4
     - Both cores are reset, the second before it answers the first one's
       request. Both engines raise ``wr_ready``.
     - 9
     - resets
   * - M5
     - The peer's replay after a core reset is held by ``pu_ready`` low. The
       RESYNC answer waits for its ``pu_done``, and the reset engine's next
       two-beat prepare gets ACK, not NACK (no space) or NACK (busy).
     - 9
     - resets
   * - M6
     - An update returned to unsent by the peer's reset is resent, and its
       sender dies before the ACK. The survivor discards it at failover
       without replay and reports no error. The update is lost, as with any
       double fault.
     - None
     - failover
   * - M7
     - Each engine sends its second update (one per stripe) ahead of its
       first, and each is acknowledged. Both drain at once, their notices free
       the stripes, and the first updates commit after them.
     - 3
     - crossing
   * - P1
     - A peer prepare for 0x00001200, a notice for 0x00000012 (way 2) and a
       prepare for 0x00120000 in consecutive cycles, way 3 free after a delta
       CRC failure. The first prepare takes way 3, the invalidate hits only
       way 2, and every live record keeps its entry.
     - 5
     - storm
   * - P2
     - A notice frees way 2 of set 0x12 and a prepare for a third stripe of
       the set follows three flits later, getting ACK and way 2. Notice and
       prepare in one header, driven as a peer fault, get NACK (no space).
     - 4, 5
     - storm
   * - P3
     - Inserts to 0x00000012 and 0x00001200 in consecutive cycles, peer and
       peer, local and peer, peer and local. Each takes its own way and both
       locks are held.
     - Design review row 4
     - storm

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.000 ns
     - Everything except the ring side
   * - ``ring_clk``
     - 10.0 ns, asynchronous to ``clk``
     - Ring node, ring-side registers, ring side of each handshake

Configuration moves to the core, and status and counters to the ring, through
four-phase request and acknowledge handshakes that hold their data stable.
Each reset enters through its own two-stage synchronizer, and every flop resets
synchronously, because the ASAP7 scan flops have no asynchronous reset. Every
synchronizer and handshake is one of the wrappers.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core returns to its reset state and loses every transaction. The
       ring side of each handshake sees the reset through a synchronizer,
       returns to idle and then sends the whole configuration again. The
       lookup sweep writes all 256 sets of the four lookup macros invalid.
   * - ``ring_rst_n`` alone
     - The registers return to their defaults and the ring node forwards no
       frame. The core side of each handshake returns to idle, the defaults
       reach the core, and the node ID 0 drops ``lnk_ready`` as in rule 14.
       The core keeps its transactions.
   * - Both
     - As ``rst_n`` alone with the default configuration. The link stays off
       until the firmware writes a node ID.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``wr_ready``, ``lnk_ready`` and ``pu_valid`` are 0 and
``pu_done_valid`` is ignored. During a ring reset ``ring_out_frame`` is 0, so
the frames that pass the station in that time are lost and the ring master
must retry them. Commands are pulses, never stored levels, so resending the
configuration repeats none.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must be seen by every domain that it clears. The binding case is a
core reset while the ring side sends a configuration or a command word. The
ring side sees the core reset through a two-stage synchronizer, up to 2
``ring_clk`` cycles late and one more if its first stage goes metastable, and
drops its request one cycle after that. The core must still be in reset when
the request falls, else its own request synchronizer samples a stale request
after the reset. The pin pulse therefore needs 4 ``ring_clk`` cycles plus one
``clk`` cycle, about 41 ns. The minimum of 50 ns given in :doc:`interface`
covers that with a ``ring_clk`` cycle of margin. A ring reset alone only has to
be sampled once by the ring's own synchronizer, and the core, at ten times the
rate, sees it with time to spare, so ``ring_rst_n`` needs 10 ns plus the
synchronizer's setup and hold window, and 20 ns is required. Both resets
together, with any overlap, need the longer of the two.

A unit testbench of the register ring with 300 to 400 random resets a run
failed at a core reset of 28 ns and passed at 30 ns and above. Simulation does
not model metastability, so the extra ``ring_clk`` cycle in the 41 ns rests on
the derivation alone.

Reset to ready
~~~~~~~~~~~~~~

The table counts ``clk`` edges after ``rst_n`` rises at the pin for a core
reset alone, with the peer running. Here c is the link controller's delay from
``lnk_ready`` to the first transmit credit, L the link's one-way latency, and
a the peer's RESYNC turnaround, given in :doc:`interface` (Resets and
readiness). Each is counted in cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
     - Derivation
   * - Core leaves reset
     - 3
     - One edge to sample, two synchronizer stages
   * - Configuration loaded
     - 50 at most
     - Ring side sees the release (30 ns), raises its request (10 ns), core
       synchronizer (3)
   * - Lookup sweep done
     - 262 at most
     - 256 sets, one a cycle, after the sweep start and the write pipeline
   * - ``lnk_ready`` = 1
     - 270 at most
     - Output register, with the mode register between
   * - Receive credits granted
     - the 16 cycles after ``lnk_ready`` rises
     - 16 pulses on ``lnk_rx_credit``
   * - RESYNC request on ``lnk_tx_*``
     - 275 + c at most
     - Credit input register, select, output register
   * - ``wr_ready`` = 1
     - 290 + c + 2L + a at most
     - Answer decode, mode register and the ingress port register, at most 6
       cycles after the RESYNC answer is on ``lnk_rx_*``

These are the bounds that the testbench holds the engine to. The RTL raises
``lnk_ready`` 263 edges after ``rst_n`` rises, as measured by the resets run.

The ready bit in the ``STATUS`` register follows within the status delay given
in :doc:`interface` (Register ring). With both resets together, or after a
ring reset alone, ``lnk_ready`` waits for the node ID write and then follows
within 10 ``ring_clk`` cycles of it. In solo mode after a core reset
``wr_ready`` rises within 4 cycles of the later of the sweep's end and the
failover command's arrival in the core.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 1.000 ns, ``ring_clk`` 10.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - Both at 10.0 ns from the tester
     - ``scan_en`` = 1, every clock gate open through its test enable, every
       SRAM enable held off

There are 16 scan chains whose lengths are within 10% of each other. A chain
that passes from ``ring_clk`` flops to ``clk`` flops does so through a lockup
latch. Clock gating uses the ICG cell behind ``pce_clock_gate`` on every
register bank with an enable: port registers, the delta pipeline and the
staging read registers.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Eight lanes at 32 Gb/s carry one 256-bit flit a cycle. A 4 KB RAID-6 update is
128 beats of 32 bytes, so its prepare is a header and 256 delta flits, 257
cycles. Its commit notice rides in a later header and costs no flit. With full
load both ways, each update also carries one ANSWER flit for the other side's
prepare, 258 cycles. The 257-cycle target is measured one way with the peer
only answering.

Ingress must supply one flit a cycle. At 32 lanes it takes a beat a cycle when
staging allows, and the bank rotation limits it to one flit a cycle on
average, so ``wr_ready`` is 1 about every second cycle. At 16 lanes a beat
takes two cycles, which just keeps pace with the link. One-beat updates alone
leave one every 10 cycles.

Staging hold times
~~~~~~~~~~~~~~~~~~

In the steady one-way stream a local flit is written, sent about 257 cycles
after its update began (the prepare waits for the last beat), answered 7
cycles after the prepare ends plus the round trip 2L, and drained, which in a
one-way stream is in arrival order. It stays about 525 + 2L cycles. At one flit a cycle the ring then holds
525 + 2L flits, within 1,024 for L up to about 250 cycles. The whole update
spans about 780 + 2L cycles from its first write to its last drain read.

A peer allocation is held from its header until its commit notice arrives.
That is 256 cycles to receive, 7 to answer, L to the sender, 257 to drain, the
parity path's delay d to ``pu_done``, up to 257 waiting for the next header,
and L back, about 780 + 2L + d cycles. Peer staging holds 4 updates of 128
beats (32 blocks each), which covers 4 x 257 = 1,028 cycles, so 2L + d must
stay below about 245 cycles for the peer never to wait on space. Beyond that, the sender's
count holds prepares back and the rate drops without any refusal.

Records limit small updates. At the rate of one-beat updates given in
Throughput, 128 local records cover 1,280 cycles. A one-beat transaction is
held about 25 + 2L + d cycles, so the records suffice while 2L + d stays below
about 1,250 cycles.

Port budgets
~~~~~~~~~~~~

Every port is registered next to its pin. Sign-off counts port delays from
the mean clock arrival at the port registers, so the insertion delay cancels
when the neighbour's matches. The budget inside the block is the period less
the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Edge
     - Outside delay
     - Inside budget
     - Clock
   * - West ``wr_*``
     - 500 ps
     - 470 ps
     - ``clk``
   * - East ``lnk_*``
     - 400 ps
     - 570 ps
     - ``clk``
   * - North ``pu_*``
     - 450 ps
     - 520 ps
     - ``clk``
   * - South ``ring_*``, ``scan_*``
     - 4.5 ns (45%)
     - 5.47 ns
     - ``ring_clk``

The same budget holds in both directions of each group, because the same
neighbour drives the returning signals. Minimum delays are 0 ps, so each input
path must cover its register's hold time, the 10 ps hold uncertainty and the
register's offset from the mean arrival. Inputs are driven by
``BUFx4_ASAP7_75t_L``, and outputs drive 6 fF.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 1.5 times as tall as wide at 54% utilization, with
macros counted as cells. Its area is therefore (A_cells + A_macros) / 0.54, its
width W the square root of that area divided by 1.5, and its height 1.5 W.

The macros take 12 x 1,404.5 + 2 x 702.2 + 4 x 375.1 = 19,758 um2
(``fakeram_256x128`` is 16.72 x 84.0 um, ``fakeram_256x64`` 16.72 x 42.0 um and
``fakeram7_256x34`` 8.93 x 42.0 um). The plan's estimate of 7,000 um2 of
cells (50,000 cells at 0.14 um2) gave a core of 49,550 um2, about 182 um wide
and 273 um tall. The synthesized netlist at RTL freeze gave a core of
219.780 x 329.670 um, and the outline is frozen there, in a die of
224.100 x 333.990 um with a margin of 2.16 um on every side for the pins. The
floorplan uses that outline whatever the netlist, and the starting
utilization is measured against that core.

Macro placement
~~~~~~~~~~~~~~~

::

                       north: pu_*
    +--------+-------------------------+---+------+
    |        |  north strip: commit    |   |      |
    |  west  +------------+------------+ T |      |
    |  band  | LS bank 2  | PS bank 1  | A | east |
    |        +------------+------------+ B | band |
    | ingress| LS bank 1  | PS bank 0  | L |      |
    |  wr_*  +------------+------------+ E | lnk_*|
    |        | LS bank 0  | LS bank 3  |   |      |
    +--------+------------+------------+---+------+
           south: ring_*, clk, rst_n, scan_*

Each staging bank is a facing pair, made of a macro in orientation MY, a
channel of at least 15 um and a macro in R0. The macros' pins are all on their west side on
M4, so both face the channel, which holds the bank's registers. Macros keep R0
or MY and are never rotated, because their pins are on horizontal M4. A bank
is 48.4 um wide and 84 um tall, so the field of two columns and three rows is
96.9 um by 252 um. The local banks sit between ingress and the framer, and the
peer banks against the east band and the north strip, where the commit unit
reads them.

The table macros (two record, four lookup) stand in one column of 252 um on
the field's east side, in MY, so that their pins face the east band, between
the deframer and the framer. With the channels and halos that the macro
placement script adds, the frozen outline leaves about 71 um for the north
strip and 48.6 um for each band, where the plan's estimated outline left 21 um
and 68 um for the two bands. The three-row field needs a core at
least 252 um tall, which holds for a cell area above about 3,100 um2. The 15 um
channel minimum keeps tap cells in the channels' rows. No macro covers a pin
segment.

Pin edges
~~~~~~~~~

Each port group is on its own edge, as listed in :doc:`interface`: write path
west, link east, parity path north, and ring, clocks, resets and scan south.
The pin layers are listed in :doc:`integration` (Ports and pin edges). The 571
west pins on 334 um need one pin every 585 nm, and the 331 north pins on
224 um one every 677 nm, both many tracks apart. The pin order is written by
the pin placement script and handed over.

Clock tree
~~~~~~~~~~

The clock enters at the south edge near the middle. Clock wires are estimated
on M5 to M7, which cross the macros. The insertion delay limit is 350 ps to
every flop and SRAM clock pin at every corner, with the slow corner binding,
and the skew limit at flops is 80 ps. The uncertainty is 30 ps for setup and
10 ps for hold, with 5% OCV.

The SRAM clock pins are taken off the tree before clock tree synthesis and
tapped afterwards one level above their neighbouring flops, so that they are
clocked early. That pays part of the macros' 55 ps hold time and gives the
read path the same time back. An SRAM clock pin loads 25 fF, as much as two
leaf nets, so each SRAM gets a buffer of its own beside its pin, on the net
above the nearest leaf buffer's driver. The rest of the hold time is paid by
hold buffers on macro inputs, below the hold-buffer limit of 10% of
standard-cell area.

The 44 clock gates of the RTL each clock up to 567 flops spread across the
field. Built as they stand, each gate would need a tree of its own, and the
gated flops would come 150 to 200 ps after the ungated ones. The tree stage
therefore clones each gate, one clone for each group of at most 24
neighbouring flops within 30 um, and every clone is an ICGx3 that drives its
group without a buffer. The tree is built on the two clock ports' nets, with
the gates as its sinks. A gate that the builder clusters under a leaf buffer
that also clocks flops moves up to that buffer's input net, where it stands
in for a leaf buffer. So do the gates of a leaf buffer that drives at most
four gates and no flop; that buffer and the dummy loads that the builder hung
on it for balance are removed. The tree uses SLVT buffers. Run record
``runs/011-clock-tree.rst`` compares the structures that were tried.

Cells are LVT first (flops and most logic), with SLVT in the clock tree and on
critical paths, at most 25% of cells.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only supply straps. The grid has
M1 and M2 rails, M5 and M6 straps that cross the macros (whose supply pins are
M4 stripes), and M8 and M9 straps above. The M9 straps are the block's supply
pins.

The static drop limit is 3% per rail at the workload's power, 21 mV at the
typical 0.70 V. The macros add 5 mW per 256x128, 3 mW per 256x64 and 2 mW per
256x34 macro, 74 mW in all, of which 60 mW lie over the 0.024 mm2 staging
field, about 2.5 W/mm2. The drop is judged from feed points on the M9 straps at
the chip's bump sites, a 40 um grid for each rail, so the 3% covers everything
from the bumps down. A drop judged from every strap would hide the part in the
M9 and M8 straps between bumps. Each feed point over the field carries about
4 mW (5.7 mA) from the macros alone, and the M5, M8 and M9 straps over the
field are sized for it. The M5 straps are 0.12 um wide and the M6 straps
0.288 um, every 5.4 um for each rail; M7 straps of 0.544 um every 20 um carry
the vias from M6 to M8; M8 and M9 straps are 1.8 um wide every 10 um for
each rail, 18% of each layer, and each rail's feed points lie on every fourth
of its M9 straps.

Drops add across the hierarchy, so the chip level must keep its own share
(bumps, redistribution and package) on top of this 3%. Within the block the
grid is sized for about 1% each on the M9 and M8 straps, the M6 and M5 straps,
and the rails with their vias, as a starting split rather than a limit.

Verification
------------

The reference model computes, from the testbench's stimulus, every flit,
answer and north-port flit that this specification and :doc:`interface`
require, and the self-checking testbench compares against it.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - workload
     - Back-to-back 4 KB updates one way, the peer only answering. Prints
       ``FIGURE update_4k_cycles N`` (at most 257), the mean over at least 16
       headers, and gives the activity for power
   * - latency
     - Uncontended prepares of 1 and 128 beats, and one arriving during a
       local prepare. Prints ``FIGURE prepare_ack_cycles N`` (at most 11).
       Prepares exactly three flits behind the notice that frees the staging,
       the record or the lookup way they need get ACK, and so does a 4 KB
       prepare right behind one refused while it arrives, whose blocks it
       needs
   * - both_ways
     - Full load both ways, no NACK (no space), about 258 cycles per update.
       One local update's ``pu_done`` held for 40,000 cycles while 300
       one-beat updates follow, ``wr_ready`` up while fewer than 128 local
       transactions are open.
       Then 300 one-beat peer prepares at one every 3 cycles, with five local
       updates among them, the first on the stripe of a held peer transaction:
       every answer within 11 cycles, no flit waiting for a receive credit,
       and every local prepare sent while the stream runs. Then one-beat
       updates through every record up to record 63 and four 4 KB updates at
       records 64 to 67, after which local staging holds exactly 1,024
       flits: four unanswered 4 KB updates arrive whole and at most two
       beats of an 8-beat update behind them are taken
   * - crossing
     - Crossed prepares to one stripe: lower and equal sequence numbers,
       wrap, the winner's CRC failing, the loser's retry. A local prepare
       refused as busy inside the three flits behind the peer's notice, with
       no later notice, sent again and committed. Local updates at records 9
       and 11 sent while an older one waits for its stripe at an earlier
       record. A crossed pair whose numbers are exactly 2^31 apart, won by
       the lower node ID
   * - storm
     - Small updates from both sides to one lookup set, no deadlock, then 150
       updates of 1 to 3 beats one way, first sends in arrival order. Then
       peer records and staging freed out of order: one peer transaction held
       while 260 others of one and four beats pass, and every peer record
       held with the youngest freed, all acknowledged. Then a local update to
       the stripe of each of the 128 held peer transactions, each sent only
       after that transaction's notice, and four 4 KB prepares held at once
       after all of it get ACK
   * - errors
     - Delta CRC failure and resend, retry limit, header and control CRC
       failure. Six peer prepares, two with a bad delta CRC, answered while
       ``lnk_up`` is low, so five answers wait at once, each sent once
   * - failover
     - Failover in mid-traffic with transactions in every state, drained P
       and rebuilt Q, solo mode after a core reset. Then three core resets
       with the peer back, answered with the peer's counter from before the
       link loss, 2^31 - 16 below the restarted counter and exactly 2^31 from
       it: every local number after a core reset lies above the engine's
       numbers before it, and no key repeats on the north port. After the
       answer 2^31 away, which the counter takes, both resets with the copy of
       ``EPOCH`` written back, then solo mode and a rejoin: each restart lies
       above the numbers given since the step
   * - resync
     - The peer restarts, then claims the engine's node ID. A stale ACK one
       to eight cycles behind a RESYNC request drains nothing, and its update
       is prepared again and drains once. A peer RESYNC request swept across
       the last beat of a one-beat local update, across the ACK of a
       local prepare, and across a one-beat update's last beat while a
       32-beat prepare goes out with another waiting behind it, is answered
       within 11 cycles each time, and the waiting update leaves once, after
       the answer. A peer prepare refused as busy, with the RESYNC request
       1 to 8 cycles behind it, gets no answer after the RESYNC answer. The
       peer restarts under a new node ID, and the replays of its acknowledged
       transactions carry the node ID of their headers. A ``pu_done`` up to 8
       cycles after a RESYNC request sends no commit notice after the
       request. With all 128 peer records acknowledged and then 0 to 112 of
       them freed, a RESYNC request replays each held transaction once, and
       every peer record held, replayed and freed leaves room for four 4 KB
       prepares held at once. A peer RESYNC request swept over 24 cycles
       across the send of the older of two local updates of different
       stripes, and the prepares after the answer leave in arrival order. A
       peer request nearly 2^31 above the engine's counter, after which the
       engine's numbers lie above the request's
   * - resets
     - Each reset alone in mid-traffic, both together, at the minimum lengths, from a
       random start, in each cycle of a handshake, the first access after
       each, and the reset-to-ready edges above. Local updates drained while
       a ring reset alone has set the node ID to 0 carry the node ID they were
       prepared under. Both cores are reset together twice, with crossed
       requests and traffic both ways, and no key repeats on the north port.
       Both resets come twice before the peer answers, and the answer to the
       first request does not end the wait. ``lnk_ready`` falls during 4 KB
       prepares (a ring reset alone, NODE written 0, ``lnk_up`` low across the
       fall, swept across a header), with no flit while it is 0 and each cut
       prepare finished once. Both cores restart together with counters
       exactly 2^31 apart, the engine's in either half, and its numbers after
       the exchange lie above both. Both domains of both engines are reset,
       each firmware writing back a copy of ``EPOCH`` read up to 2^24 numbers
       before, the engine's with its counter one epoch below its last numbers,
       and its numbers after the exchange lie above them with no key repeated.
       A core reset alone, a ring reset alone and both resets come before the
       peer answers, with no read of ``EPOCH`` between, and the answer to the
       first request does not end the wait
   * - mixed
     - Random traffic both ways with overlapping stripes, two seeds

Each counterexample of the protocol models is a case of one of these runs, as
listed in Protocol models.
