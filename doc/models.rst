Both models are written in Murphi and explored exhaustively by the Rumur
model checker. Each holds one partition at the smallest size at which requests
to one sector collide, and each must finish in under five minutes. The
message model checks the requests, responses and credits between the top,
the partition and the data array. The pipeline model checks the partition
cycle by cycle from the head of its request FIFO through B1 to B4.

Message model
~~~~~~~~~~~~~

The message model (``model/wmb_message.m``) holds a NoC requester, the top's
in-order request queue and dispatch, one partition, and a data array that
takes and answers requests in order. Every credit between them is counted
from its reset value. Each partition step is one atomic rule, which takes
the FIFO head, takes a data-array response, answers a waiting read, writes
an entry back, or sends the oldest queued data-array request. A message that
the receiving state does not expect fails at once. Examples are a credit
beyond its reset count, a fill for an entry that is not waiting for one, a
request at a full FIFO and a response for a tag that is not outstanding.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``model/wmb_pipeline.m``) advances the partition one
clock cycle per rule. It holds the CAM state of each entry, the merge buffer
SRAM and its write register, the bypass of fold results one, two and three
cycles old, the pending-read table, the data-array request queue with its
reserved slots, and the data array. In each cycle the model chooses which
request arrives at the FIFO head, which ready operation enters B1, and
whether the data array takes its oldest request. It has only the stalls and
bypasses that this specification states. Sector data is represented by the
version of the newest store that it holds, together with a flag that is set
when stores were merged out of order.

Sizes
~~~~~

=================================  ============  =============  ==============
Resource                           Design        Message model  Pipeline model
=================================  ============  =============  ==============
sectors                            2\ :sup:`29`  2              2
merge entries                      40            3              3
pending-read slots                 4             2              2
request credits and FIFO entries   8             2              FIFO head only
response credits                   8             2              2
data-array request queue slots     4             2              2
data-array request credits         8             1              1
data-array response slots          4             1              2
read tags                          4,096         2              not modelled
top request queue entries          64            2              not modelled
=================================  ============  =============  ==============

Sector 0 takes three stores, each of which may write part of the sector or
all 32 bytes, and sector 1 takes one partial store. The message model reads
both sectors, and the pipeline model reads sector 0. These sizes are the
smallest that reach every collision that the checks are about. Three entries
hold a closed entry, the entry opened behind it and an entry of the other
sector. Two pending-read slots let two reads wait on one fill. Two queue
slots are the fewest that a write-back with a held fill behind it needs, and
a single data-array credit lets requests collect in the queue.

The store budget bounds the state space more than the entries do. A copy of
each model with four entries was run once with four threads. The message
model then had 1,075,722 states (42 s) and the pipeline model 482,154
states (101 s). A larger store budget was not tried.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

These parts are left out of both models, to keep each run under five
minutes and because the ordering of requests does not depend on them:

- The other three partitions. Partitions share only the top's in-order
  dispatch, and the message model holds that dispatch with one partition.
- The code. The syndrome unit, check bits and poison are not modelled, and
  ``test=ecc`` covers them.
- Byte masks. A store writes either part of the sector or all 32 bytes, and
  partial stores are taken to overlap every earlier store, which is the
  hardest case for order.
- The write-back rule. Any filled entry that may be written back can be
  chosen in any cycle, which covers every setting of ``HIGH_WATER`` and
  ``AGE_LIMIT``.
- The four-cycle rule of B1 priority. B1 takes any ready operation, except
  that pending-read answers come first, so every order is checked. The
  deadlock check shows that an empty partition can always be reached. It
  does not show that the four-cycle rule prevents starvation, which is left
  unchecked.
- Resets and the register ring.
- The return of a read miss's response credit. Both models keep it until the
  read is answered, while the design gives it back in B2 and takes one for
  the answer when it enters B1 (design review R25). The deadlock that this
  could bring, answers without a credit ahead of the fills that release the
  waiting reads, is therefore not checked by the models.

The pipeline model also leaves out the top, all of the request FIFO but its
head, and NoC backpressure, since a response credit returns at B4. It leaves
out the two syndrome stages, and responses from the data array wait in two
slots until B1 takes them. The message model has no timing inside the
partition.

Properties
~~~~~~~~~~

Each failure message begins with the name of the property that it breaks.

==========  ====================================================================
Property    Checked as
==========  ====================================================================
ownership   At most one open entry holds a sector. A waiting read points to a
            valid entry. A store that hits finds the entry that holds the
            previous store to its sector, and no closed entry is matched.
data        A read returns exactly the stores accepted before it. A fill merges
            only under the sector that the array held when the entry was
            opened. A write-back carries every store that entered B1 before
            it. When the partition is empty, the array holds the last store to
            each sector.
order       The write-backs of a sector reach the array in store order. A read
            miss finds in the array exactly the stores accepted before it, and
            a fill finds the sector as it was when its entry was opened, so no
            write-back of the sector passes either of them or is passed by
            them.
deadlock    From every reachable state, a state with the partition empty and
            every read answered can be reached. A state in which no step is
            possible also fails.
message     A message that the receiving state does not expect, as described
            under *Message model*.
==========  ====================================================================

Rumur also fails a run in which a ``cover`` statement is never reached. The
models use these statements to show that each collision above happens, for
example a store that closes an entry for its waiting reads, a write-back that
queues a held fill behind it, and a full pending-read table.

Decisions
~~~~~~~~~

Writing the models required the following decisions. Each is part of this
specification, and most are already stated in the section *Bank pipeline*.

#. After a fill merge enters B1, one pending-read answer for each further
   waiting read enters B1 in the following cycles, ahead of every other
   operation.
#. A read that must wait takes its pending-read slot in the cycle that it
   enters B1, so that a store in B1 in the next cycle sees it and closes
   the entry.
#. A store, read or write-back enters B1 only with a data-array request
   queue slot reserved. The slot takes its place at the tail of the queue in
   that cycle, and the request is written into it when it is decided (in B2,
   or in B4 for a write-back). A slot that is not needed is taken out.
#. A fill that is held for a closed entry keeps no slot while it waits. The
   write-back that it waits for reserves two slots, and the held fill takes
   the second, directly behind it.
#. An entry opened behind a closed, unfilled entry is not written back
   before the closed entry's write-back has been queued, even when stores
   have written all 32 bytes of it.
#. A closed entry is written back as soon as it is filled and its waiting
   reads have been answered.
#. B1 compares against the stores that opened an entry in B2 and against
   fill merges in B2 to B4. A closed entry, or one whose write-back has
   entered B1, is never matched.
#. Write-backs and read hits read through all three bypass stages.
#. A store of all 32 bytes into an unfilled entry folds into it and does not
   mark it filled. The fill that was already requested still returns and
   merges under no bytes.
#. The partition returns a request credit when the request leaves its FIFO
   for B1, not when the top dispatches it.
#. The data array takes requests in order and answers reads and fills in
   order, with the sector that it held when it took the request.

Findings
~~~~~~~~

Each broken variant undoes one decision and shows the counterexample that
made it necessary. These counterexamples came out of the models:

- Two reads waiting on one fill need the pending-read answer operation.
  Without it the fill merge answers the first read, a store enters B1 and
  folds into the now filled entry, and the second read returns that store's
  bytes although it was accepted before it (``NO_ANSWER_OP``, finding R13).
- A write-back, store or read needs a reserved data-array request slot.
  Without it an operation reaches B2 or B4 with the queue full and nowhere
  to wait. In the pipeline model a write-back is lost and the fill of the
  next entry of its sector reads the old sector, and in the message model a
  write-back is lost (``NO_RESERVE``, finding R14).
- A held fill keeps no slot, and its write-back reserves two. If held fills
  keep slots, a chain of stores and reads to one sector, in which each store
  closes the entry before it, fills the queue with held fills. The
  write-back that would release them can then never reserve a slot
  (``HELD_KEEPS_SLOT`` deadlocks).
- A store followed by a read and a store of all 32 bytes closes the first
  entry and opens a new one that is filled at once. That new entry must not
  be written back before the closed entry, or the closed entry's older
  sector reaches the array last (``WB_ANY_ORDER``).
- A store that meets an unfilled entry with a waiting read must close it,
  or the read returns the later store (``NO_CLOSE``, finding R3).
- A write-back must read through the bypass, or it misses a store that is
  still on its way to the SRAM (``WB_NO_BYPASS``, finding R2), and a read
  hit needs all three bypass stages (``SHORT_BYPASS``, finding R1).
- Without the compare against operations in flight, two stores to one
  sector in consecutive cycles open two entries for it
  (``NO_FLIGHT_COMPARE``). The same compare against fill merges is the fix
  of finding R4. A store that matches a closed entry through the stores in
  flight breaks ownership (``CLOSED_MATCH``, finding R2).
- A write-back whose slot is placed only when its request is decided in B4
  is passed by the fill of the entry opened behind it
  (``QUEUE_AT_DECISION``).
- A read that enters the pending-read table only in B2 is missed by a store
  in the next cycle, which folds instead of closing the entry
  (``TABLE_AT_B2``).
- A request credit returned at dispatch lets the top send a request to a
  full FIFO (``EARLY_CREDIT``), and a 32-byte store that marks an unfilled
  entry filled makes its fill an unexpected message (``FULL_MARKS_FILLED``).

The table gives each variant with the property that it must fail and the
figures of its run. The figures come from one run of ``make model`` and
``make model-variants`` with Rumur v2025.02.02, four threads for each model
and one thread for each variant. The figures of a variant count the states
explored up to its failure. Times depend on the machine and its load.

==================  ========  =========  =========  =========  ======
Variant             Model     Fails      States     Rules      Time
==================  ========  =========  =========  =========  ======
FIXED               message   passes     1,055,862  3,729,755  36 s
FIXED               pipeline  passes     446,816    1,784,430  100 s
NO_ANSWER_OP        message   data       173,598    486,892    5 s
NO_CLOSE            message   data       32,545     76,688     1 s
HELD_KEEPS_SLOT     message   deadlock   545,930    1,744,777  16 s
WB_ANY_ORDER        message   order      176,227    493,864    5 s
NO_RESERVE          message   data       144,648    375,982    4 s
EARLY_CREDIT        message   message    485        788        0 s
FULL_MARKS_FILLED   message   message    4,235      8,278      0 s
NO_ANSWER_OP        pipeline  data       107,023    322,811    8 s
WB_NO_BYPASS        pipeline  data       9,774      17,989     0 s
SHORT_BYPASS        pipeline  data       9,942      18,919     1 s
NO_FLIGHT_COMPARE   pipeline  ownership  136        137        0 s
CLOSED_MATCH        pipeline  ownership  756        818        0 s
NO_CLOSE            pipeline  data       39,823     102,758    3 s
NO_RESERVE          pipeline  order      133,163    300,478    7 s
HELD_KEEPS_SLOT     pipeline  deadlock   176,710    635,255    15 s
WB_ANY_ORDER        pipeline  order      304,302    1,102,526  26 s
QUEUE_AT_DECISION   pipeline  order      23,528     48,110     1 s
TABLE_AT_B2         pipeline  data       41,301     103,989    2 s
==================  ========  =========  =========  =========  ======

Bench tests
~~~~~~~~~~~

Each counterexample is a case for the testbench. The table names the run
that reaches each one, as the test plan (``test_plan.rst``) describes it.
Note that the bench runs the fixed design only, so a run shows that the
case passes and not that it would catch the broken variant.

==================  ==========================================================
Variant             Bench run
==================  ==========================================================
NO_ANSWER_OP        ``test=ordering``, three reads waiting on one unfilled
                    entry with a store swept across the fill, and chains of
                    reads and stores on one unfilled entry
NO_RESERVE          ``test=resources``, data-array request credits returned
                    60 cycles late with the buffer full, and 150 cycles late
                    at a high-water mark of 4
HELD_KEEPS_SLOT     ``test=ordering``, a store followed by five read and
                    store pairs on one sector with a 40-cycle fill, which
                    holds five fills at once, more than the queue has slots
WB_ANY_ORDER        none yet (see below)
NO_CLOSE            ``test=ordering``, store, read, store with a slow fill
WB_NO_BYPASS        ``test=ordering``, store stream at a high-water mark of 3
SHORT_BYPASS        ``test=read_hit``, reads one, two and three cycles behind
                    a store
NO_FLIGHT_COMPARE   ``test=read_hit``, back-to-back stores into one sector and
                    a read swept across its fill merge
CLOSED_MATCH        ``test=ordering``, store stream at a high-water mark of 3
QUEUE_AT_DECISION   ``test=ordering``, store stream at a high-water mark of 3
                    with 15% reads, reached by chance only
TABLE_AT_B2         ``test=ordering``, store, read, store with a slow fill
EARLY_CREDIT        ``test=workload`` and every run at full request rate,
                    where a lost request fails the final image or leaves a
                    read unanswered
FULL_MARKS_FILLED   ``test=read_hit``, back-to-back stores with random masks
                    on unfilled entries, reached by chance only
==================  ==========================================================

The ``WB_ANY_ORDER`` counterexample is not yet a bench test. The pattern
with a whole-sector second store in the store, read, store section of
``test=ordering`` sends the right requests, but with a 60-cycle fill, the
default age limit of 8 (128 to 144 cycles) and the default high-water mark,
the new entry is never chosen for write-back before the closed entry is
filled. The case needs the same requests with a slow fill and a high-water
mark or age limit low enough that the new entry is chosen while the closed
entry waits. ``test=random`` may reach it by chance,
but no run reports whether it did.

Running the models
~~~~~~~~~~~~~~~~~~

You run both models with ``make model`` and the broken variants with ``make
model-variants``. They run outside CI, and they need ``rumur`` (Debian
package ``rumur``), a C compiler and Python 3. The generated verifier is
compiled with ``-O2 -mcx16``. Each run is stopped after 300 seconds, and a
run that stops, a missing tool or an output that cannot be read fails. A
variant passes only when it fails the property named for it in
``model/model.mk``, and its counterexample is printed step by step. You
select one variant of a single model with ``PIPELINE_VARIANT`` or
``MESSAGE_VARIANT``, and the thread count with ``MODEL_THREADS``. The output
goes to ``build/model``.
