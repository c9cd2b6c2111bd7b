Protocol models
===============

The directory protocol and the bank pipeline are checked with two Murphi models in ``model/murphi``.
``make model`` translates them with rumur, builds each verifier with ``-O2 -mcx16`` and runs it on four
threads for at most five minutes, with its output in ``build/model``. A run that finds an error or times out
fails.

Message model
-------------

``messages.m`` holds two cores with private caches and one directory way shared by two lines, so that every
access to the other line evicts. Requests, responses and recalls travel on three unordered networks of four
slots. The directory follows the protocol rules of the architecture: read lease, write grant with the current
``rts``, parking and one recall per owned line, writeback accept with replay in the order of parking, fill at ``mts``,
silent eviction of a shared line (``mts`` takes its ``rts``), flush recall for an owned victim, and RETRY when
the recall buffer (two entries) is full or a time does not fit.

Cores keep ``pts`` and per line a state, ``wts``, ``rts`` and a value. A core has at most one read or write
outstanding and answers recalls meanwhile. Every message that its receiver does not expect is an error.

Times run from 0 to 3 with a lease of 1. A time that would pass 3 gets RETRY, which stands in for the walk. A
version's value is its write time, and a ghost history keeps every write time and the latest read time of each
line.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - one owner
     - at most one core holds a line in E, and that core is the directory's owner
   * - data
     - every load returns the latest version whose write time is at or below its ``pts``, and every store
       lands after every read of the line
   * - recall
     - while a line has a pending recall, the recall is in flight, held by the owner, or answered by a writeback
       in flight
   * - deadlock
     - no state without a move, and from every state a state with empty networks, an empty recall buffer and no
       outstanding request can be reached

The model leaves out the rebase walk, serial-number wrap, parity, the data array and its command order, the
second channel, and ``MTIME`` (one bank's ``mts`` stands in for it).

Pipeline model
--------------

``pipeline.m`` clocks one bank cycle by cycle with one line in one set and three cores. It holds the request
queue (two entries), the writeback queue (one), the recall buffer, the tag entry, the lookup with a read cycle
and a write cycle, the result register with ``res_ready`` chosen freely each cycle, the top's recall holding
register with ``orc_ready`` chosen freely, the recall credit, and walk steps that arrive at any time. Ingress
priority is writebacks, replays, walk steps, then new requests. A lookup starts only when the result register is
empty, so its write cycle never stalls, and a recall beat takes a cycle with no lookup in flight and a credit in
hand. There is no bypass.

It checks that the write cycle sees the tables exactly as its read cycle did, that a granted request never
overtakes an older parked request, one owner, and the same deadlock properties as the message model. It is run
at recall depth 2 (two parked readers and re-parking on replay) and at depth 1 (more readers than entries, so
retries on a full buffer). Times, leases, eviction and the flush path are left to the message model.

Runs
----

The figures below are from ``make -f model/model.mk model model-seeded`` on 2026-12-21.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time (s)
     - result
   * - messages
     - 3,449,973
     - 14,418,202
     - 88
     - pass
   * - pipeline, depth 2
     - 983,950
     - 7,067,353
     - 40
     - pass
   * - pipeline, depth 1
     - 1,424,126
     - 10,722,233
     - 55
     - pass
   * - messages, recall not held
     - 47
     - 66
     - 0
     - fails as intended
   * - pipeline, shared queue
     - 756,942
     - 5,535,097
     - 56
     - fails as intended

The first message model had times to 5, a lease of 2, cores that advanced ``pts`` on their own and kept a
request on each line. It passed 107 million states in ten minutes without finishing, and with times to 4 it
still ran past five minutes. The shipped size is the result of those cuts. Four cores in the pipeline model ran
past five minutes too.

Decisions
---------

The RTL and the bench's core model must keep these rules.

#. A core holds a recall for a line on which it has a read or write outstanding until the response has arrived
   and, for a write grant, its store is done. It then writes the line back if it owns it and drops the recall
   otherwise.
#. A recall that finds no owned line and no outstanding request is dropped by the core. The model passes with
   this rule, including recalls that arrive after the writeback they asked for has been acknowledged.
#. An owner's writeback may report any ``wts`` from the one it holds up to its ``rts``. The model lets the owner
   choose any such value and finds no fault, so the saturation of ``vdiff`` at 0x7FE is safe.
#. A writeback for a line with no pending recall is accepted like any other writeback from the owner.
#. A writeback from a core that is not the owner cannot occur. The model makes it an error and never reaches it.
   The bank answers it with WB_ACK and changes nothing, as a guard only.
#. A way whose line has a recall pending or requests parked for it is never a victim, and a miss gets RETRY
   only when every way of its set holds such a line (Interface, section "Request outcomes"). The message model's
   set has one way, so there a miss whose victim has a pending recall gets RETRY.
#. When a writeback is accepted, only the entries parked at that moment replay. A replay that finds the line
   owned again parks at the tail of the buffer and its line sends one new recall.
#. A grant whose ``rts`` is below the core's ``pts`` when it arrives is kept as a shared copy but serves no load,
   and the core renews it.
#. A lookup starts only with the result register empty, and recall beats use cycles with no lookup in flight.

Counterexamples
---------------

Each of these is a bench test in ``tests/cases/model_counterexamples.txt``.

The message model with the recall rule removed (a core drops a recall that meets its own outstanding write)
fails the recall property in five steps. Core A's write grant is still in flight when the recall for B's read
reaches A, and A drops it, so B waits for ever (Design review R4). The shipped rule passes.

The pipeline model at depth 1 with writebacks in the request queue and a request waiting at the head for a free
entry cannot reach quiescence. The owner's writeback sits behind a reader that waits for the full buffer
(Design review R3). With the writeback queue and RETRY on a full buffer the model passes.

The first message model, whose cores could advance ``pts`` with a read out, found a read grant that ended
before the core's ``pts`` when it arrived. Decision 8 is the fix. The shipped model keeps the fix, but its cores
no longer reach that case.

Nothing in the settled decisions was shown wrong. Arrival order, retry on a full buffer, stale reads in the
two-cycle lookup and the recall credit were checked at the sizes above and found no fault (Design review R3).
