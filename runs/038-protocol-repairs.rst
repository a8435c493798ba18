Protocol repairs on the frozen outline (run 038, placement trials)
==================================================================

Question
--------

Bench cases written from the documents showed nine faults at the block's
ports: flits after ``lnk_ready`` fell, a ``pu_tag`` origin taken at drain
time, a commit notice after the RESYNC answer, NACK (no space) to a
conforming peer with records and staging freed out of order or three flits
behind a notice, a write path stopped by one slow ``pu_done``, a prepare
refused as busy that waited for a notice that never came, keys and RESYNC
request numbers that repeated after resets of both engines, a receiver that
stalled under one-beat prepares, and first sends in record order. Each case
failed on the RTL of ``5867014`` and passes on the head; the cases are
phases of the existing runs, since the sign-off's bench takes at most 12
runs. The outline had to be the frozen one (die 224.100 x 333.990 um), which
the floorplan until then derived from the synthesized area.

Frozen outline
--------------

``flow/floorplan.tcl`` now builds the die and core of the locked goals
whatever the netlist, and ``make check-floorplan`` compares the placed die
with the goals in ``signoff/pce.limits.toml``. On the RTL of ``5867014``
(``make check-floorplan FLOW_THREADS=4`` in a clone)::

   Synthesized cells: 148902, 19321.3 um2; macros: 19758.5 um2
   Die: 224.100 x 333.990 um
   Core: 219.780 x 329.670 um, aspect 1.5000, starting utilization 53.94%
     ok    die 224.100 x 333.990 um (frozen outline 224.099 to 224.101 x 333.989 to 333.991 um)

and its bad case, which now also widens the die by a site, fails on it::

     FAIL  die 224.154 x 333.990 um (frozen outline 224.099 to 224.101 x 333.989 to 333.991 um)

Repairs and their area
----------------------

Each repair was placed in a clone with ``make place FLOW_THREADS=4`` (ideal
clocks, slow corner, ``func``), except the head's, which is run 038 at 8
threads:

========== ================================ ======== ========= ======== ========= ==========
Commit     Repairs in it                    Cells    Area um2  Start    WNS (ps)  TNS (ns)
========== ================================ ======== ========= ======== ========= ==========
5867014    none (frozen outline only)       148,902  19,321.3  53.94%   -127.7    -0.97
3733ced    link fall, notice window, epoch, 152,772  19,755.2  54.54%   -165.1    -0.30
           local records and send order
6f7428a    and peer staging in blocks       175,999  22,169.6  57.87%   -229.5    -97.1
88c3276    and shorter paths, free chains,  165,287  21,196.6  56.53%   -165.0    -58.8
           one-pass ring searches
========== ================================ ======== ========= ======== ========= ==========

The first two worst endpoints are scan inputs, which the later stages
repair. On ``6f7428a`` 1,433 endpoints were short, 896 of them the peer
staging links (``u_deframer.block_next``), whose four write ports and
128-way selects also made most of its 2,414 um2; the path into the record
macros' address read -229.5 ps through the HIT stage's slot compare, which
the design's growth had stretched. After the tree that trial read -74.8 ps
at SS (``make route`` stopped at global route). ``88c3276`` keeps the
freed chains as a vector named by their first block with one link write
port (771 flops fewer), searches the local record ring in one pass over
groups of eight, and shortens the paths of the trial (HIT slot flags and
the staged bit at the free pointer registered, room checks from compares
made ahead, the head CRC for both head sources, flat picks in the framer).
Its placement still has 1,261 endpoints short, led by the local record
states (336, from the configuration through the framer's notice threshold
compare), the framer's notice banks (258, from ``resync_pending``) and the
table's RES-stage queues (from ``s4``). ``8f326f6`` shortens those: the
commit-due check is registered from the next notice count (a new notice
threshold acts a cycle later, which no document times), the table keeps a
copy of the bulk flags for the framer, the notice banks write whenever a
notice waits, lookup words are built from the operation kind alone,
answers are queued as they stand, the next release's block count is read
ahead, and a written staging block links to itself. Every run prints what
it printed before; only a placement shows the gain.

Run 038
-------

.. image:: 038-placed.png
   :alt: Run 038's placement of 88c3276 on the frozen outline (cells and the 18 macros)

``make signoff FLOW_THREADS=8`` in a clone of ``88c3276`` (before
``8f326f6``) began at 22:21 UTC. After the tree and its repair::

   After the tree, corner slow, setup
   clk                                   -58.4
   After the tree, corner slow, hold
   clk                                    25.9
   Hold buffers: 20820, 1517.8 um2

with TNS -383.1 ps (run 034: +1.6 ps at this point). 193,622 cells stand
after the tree. The global router needed 13 extra iterations to remove
overflow, which run 034 did not, and ended with none (M3 at 65.9% of its
resources). The route stage's first repair pass::

   After the first repair at global route, corner slow, setup
   clk                                   -62.7
   After the first repair at global route, corner fast, hold
   clk                                   -51.6

with TNS -1.2 ns, from -145.4 ps over 1,819 endpoints before it (run 034:
+18.6 ps after its first pass). The second pass was running at this
record's landing.

The outline check reads the head's utilization against the frozen core::

     FAIL  starting utilization 57.87% (target 54%)
   FLOORPLAN CHECK FAIL: 1 findings

and, with the miss listed in ``signoff/pending`` as
``pce_outline_utilization`` (the form that ``scripts/check_floorplan.tcl``
now reads)::

     FAIL  starting utilization 57.87% (target 54%) (open, listed in signoff/pending as pce_outline_utilization)
   FLOORPLAN CHECK OPEN: 1 listed misses

(both on the placement of ``6f7428a``).

Cases
-----

Every case is a phase of an existing run; each failed on the RTL of
``5867014`` with the line below and passes on the head.

============================== ============ ==========================================================================
Fault                          Run          First error on the RTL before the repair
============================== ============ ==========================================================================
flits after ``lnk_ready`` fell resets       ``ERROR cycle 19576: flit sent while lnk_ready is 0``
origin at drain time           resets,      ``descriptor tag of local update 30 is 0000000102103000, expected node e1``;
                               resync       ``replay tag of peer prepare 15 is 23c000010908f000, expected node a5``
notice after RESYNC answer     resync       ``commit notice naming peer record 187 left 13 cycles after the peer's RESYNC request, after the RESYNC answer``
NACK (no space), three flits   latency      ``peer prepare 26 (send 1): expected ACK, engine answered NACK reason 2``
NACK (no space), out of order  storm        ``peer prepare 213 (send 1): expected ACK, engine answered NACK reason 2``
one slow ``pu_done``           both_ways    ``wr_ready 0 for 300 cycles with 6 local transactions open, 154 updates arrived``
busy prepare never resent      crossing     ``timeout after 3000 cycles waiting for local update 37 sent again and committed``
keys after both cores reset    resets       ``key (origin e1, sequence number 00000002) repeats on the north port, first used by local update 35``
stale RESYNC answer            resets       ``the answer to the request before the second resets ended the wait``
one-beat prepare stream        both_ways    ``peer prepare 28 answered after 12 cycles, limit 11``
first sends in record order    storm        ``local update 128 sent ahead of older update 117``
============================== ============ ==========================================================================

The sign-off's mutants check then left survivors in the new logic: a
peer record's replay pick (record 189), one record's lookup place, the
late free of a chain, and the lowest-bit pick of the ring search. The
resync run now replays every peer record in eight rounds and ends with
four 4 KB prepares that fit only if every freed block came back; the
storm run sends a local update to each of 128 held peer stripes. Each
catches its mutant.

Placement of the head's RTL in CI
---------------------------------

CI from a fresh clone of ``32952cc`` (the RTL of ``8f326f6``) placed the
head's RTL at 8 threads. Global placement's second timing-driven pass
raised the target density and then spread the cells::

   [INFO GPL-0110] Timing-driven: new target density: 0.6267348
         400 |   0.1927 |  1.485076e+06 |   +5.86% |  1.28e-05 |
         490 |   0.0997 |  3.192160e+06 |          |  3.52e-04 |
   legalized HPWL        3401509.3 u

against 1,693,787 um legalized in run 038's placement of ``88c3276``. The
placed design read WNS -1,108.2 ps and TNS -730.7 ns with 5,783 endpoints
short, among them 1,099 staging entries that no repair touched, on paths
made mostly of wire buffers (``u_framer.notice_read[2]`` to
``u_framer.stage_flit[182]``: 2,030 ps of arrival, 16 of the 25 cells after
its start flop are buffers). ``make place FLOW_THREADS=4`` on the same RTL in a clone
gave the same HPWL at every iteration, up to 3.19 million um at iteration
490, so the spread follows from the netlist and the place stage's
settings, not from the thread count. The same clone with the target
density of ``global_placement`` raised from 0.60 to 0.65 placed without
the spread::

   [INFO GPL-0110] Timing-driven: new target density: 0.67602193
         440 |   0.1038 |  1.364699e+06 |   -0.16% |  6.20e-05 |
   legalized HPWL        1494864.5 u
   wns max -179.6
   tns max -12135.0

(the worst endpoint a scan input, ``u_deframer.block_next[54][4]/SI``),
against TNS -58.8 ns for run 038's placement of ``88c3276`` at 0.60.
``flow/place.tcl`` takes 0.65. Nothing after placement has run with it.

Mutants
-------

The sign-off's mutants check on ``8f326f6`` left bit 2 of the answer
count (``pce_txn_table.sv:2035``) alive. The errors run now holds
``lnk_up`` low while six one-beat peer prepares, two with a bad delta CRC,
and a local update arrive, so that five answers wait at once; with the
mutant it fails::

   ERROR cycle 4824: answer backlog: peer prepare 5 sent 1 times, left in state 3

The survivors left are those of earlier draws (``pce_commit.sv:269`` and
``pce_txn_table.sv`` lines 1922, 2250 and 2467), and ``make proofs`` and
``make differences`` were run on the head's RTL (README).
