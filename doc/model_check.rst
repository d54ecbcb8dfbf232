Model checking of the ordering protocol
=======================================

We checked two parts of Sutri-PFU's ordering with Rumur before the bank
RTL was written. The first model is the bank's read-modify-write pipeline,
cycle by cycle, with its one bypass. The second is the message flow from the
walker through the banks and the coverage FIFO to the pixel link. The models
are in ``model/murphi`` and ``model/murphi/run.sh`` builds and runs them.
The script compiles the generated C with ``-O2 -mcx16``, uses two threads and
fails on any error or on a run longer than five minutes.

Bank pipeline
-------------

``bank_pipeline.m`` steps the four stages of ``sutri_bank`` (S0 to S3) once
per rule firing. Each rule is one clock edge, and every register is computed
from the values before the edge. The four count macros are kept, each reduced
to one 2-bit count per word, so a count wraps from 3 to 0 the same way the
8-bit count wraps from 255 to 0. The model has two block words. Only word 0
holds real counts. Word 1 reads as a marker value, so a block that picks up
the other word's data through the forward register fails at once, and no
second set of counts has to be stored.

The walker sends a stencil block, a cover block or a bubble in every cycle at
32 lanes, and at most every second cycle at 16 lanes. The block's word and
operation are chosen when it is broadcast. Its sign, cover mask and fill rule
are chosen when it leaves S2, since no earlier stage reads them, which keeps
the state count down. The model contains:

* the S1 read of the four macros, which returns the old word when S2 writes
  the same word on the same edge
* the S1/S2 word compare, which at 16 lanes also compares the half
* the forward register, one half wide at 16 lanes
* increment or decrement with wrap on covered lanes, and cover resolve
  (nonzero or even-odd) followed by a write of zero
* the S3 register on the ``cov_`` outputs

A plain array (the reference) is updated in broadcast order. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - The count that S2 selects equals the reference's count for that lane
     - S2, every lane of every tracked block
   * - A block on word 1 never sees word 0's counts
     - S2
   * - ``cov_`` bits equal the reference's resolve
     - S3
   * - Macro contents equal the reference (so the word is zero after cover)
     - every cycle

Pass flow
---------

``pass_flow.m`` models the cover pass as messages between the units. Each
rule is one unit acting, in any order, so every relative delay is covered and
``pix_ready`` low is simply the pixel rule not firing. The units are:

* the walker, which starts three paths in order, each either empty or with
  one to three cover blocks, and holds the credits and the next-pass token
* the bank pipeline, as an ordered delay line
* the coverage FIFO, two entries deep, with two credits
* the cover's next-pass register, current paint, a row serializer (two rows
  per block, each row empty or not), one paint stage and the pixel output
  register
* software, which commits the single paint slot at any time, giving it a new
  version from 0 to 2

Each path gets one of two tiles. Messages that a state does not expect are
errors: a ``pnt_load`` while the next-pass register is full, a FIFO push
without space, a credit beyond the maximum, a pass start with no next-pass
paint loaded and a next-free signal that the walker already holds.

The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - Every beat carries the paint version and tile of its own pass, taken
       when the pass started
     - assertion at the pixel link
   * - No beat belongs to a pass that has finished
     - assertion at the pixel link
   * - Passes start in order and finish in order, and each finishes once
     - invariants and assertions
   * - ``PASS_STARTED`` minus ``PASS_DONE`` equals the passes the walker
       holds open
     - invariant
   * - Walker credits plus credits in flight plus blocks in the bank and the
       FIFO equal the FIFO depth
     - invariant
   * - Every path finishes
     - Rumur liveness

Rumur checks liveness as reachability: from every reachable state a state
where all three paths have finished must be reachable. Because a stall is
only a rule not firing, this is the statement that every pass finishes once
``pix_ready`` is 1 for long enough. Rumur's own deadlock check can't fail in
this model, since the commit rule is always enabled, so the liveness
property is the deadlock check.

An empty path starts and finishes in one step once the walker has seen every
earlier pass finish, and it does not touch the paint registers.

Results
-------

The figures come from ``make model`` in run r12, with Rumur 2025.02.02 and
two threads on the shared build machine. The whole target took 4 minutes 30
seconds, compiling included, and each model's log is kept in
``build/model/``. The state and rule counts equal those of the first runs,
made before the bank RTL was written. The times are up to 17 seconds longer,
with two sign-off runs sharing the machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - bank pipeline, 32 lanes
     - 534,750
     - 39,213,750
     - 141 s
     - no error
   * - bank pipeline, 16 lanes
     - 37,300
     - 218,788
     - 1 s
     - no error
   * - pass flow
     - 5,017,476
     - 22,311,363
     - 116 s
     - no error, liveness proved

A first pass flow model with four paths reached 47.7 million states and took
21 minutes, so it was cut to three paths. That model is not kept.

Each model was then broken on purpose to show that its checks can fail. These
variants were run once by hand before the RTL existed. They are not kept in
the repository, and nothing reruns them.

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - 32 lanes, forward register never selected
     - read differs from reference: a stencil block on word 0 right behind
       another on word 0 reads the old macro word
   * - 16 lanes, compare without the half
     - read differs from reference: the case in the next section
   * - paint switched when the pass-start block leaves the FIFO
     - beat carries another pass's tile: the case in the next section
   * - credit returned when a block enters the FIFO instead of when it
       leaves
     - credits invariant fails, and without that invariant, FIFO push
       without space after eight steps
   * - credits of a pass returned only when the pass finishes
     - liveness violated: a pass of three blocks waits for a third credit
       that only its own end can return

Findings
--------

Half compare at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~

This is the case that the plan already fixes, and the model confirms that
the fix is needed and sufficient. With the compare on the word alone, block A
on word 0 fails as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - S0
     - S1
     - S2
   * - 1
     - A half 0
     -
     -
   * - 2
     - A half 1
     - A half 0
     -
   * - 3
     -
     - A half 1, compare hits A half 0
     - A half 0 adds one on lane 0, writes rows 0 and 1
   * - 4
     -
     -
     - A half 1 takes the forward register (rows 0 and 1) as rows 2 and 3

In cycle 4 row 2 reads 1 where the reference holds 0. With the half in the
compare no hit occurs, and the model passes at 16 lanes. The bench test at
16 lanes with back-to-back fans on one block covers this.

Where the paint switches
~~~~~~~~~~~~~~~~~~~~~~~~

The plan lets the cover move the next-pass register to its current paint
when it takes the FIFO entry with ``pass_start``. A FIFO entry is a whole
block, and its rows leave one per beat, so a row of the old pass can still
be waiting to be painted after the entry is taken. The model finds this
sequence (pass 0 on tile 0 with one block, pass 1 on tile 1):

#. Pass 0 starts and its block is taken from the FIFO.
#. Row 0 is painted and waits in the pixel register, because ``pix_ready``
   is 0. Row 1 moves into the paint stage and waits behind it.
#. Row 0 is taken. Pass 1 starts, and its block reaches the FIFO.
#. The serializer is empty, so the pass 1 block is taken and the paint
   switches to pass 1.
#. Row 1 of pass 0 is painted with tile 1 and pass 1's paint version.

The same happens at any depth between the FIFO and the stage that reads the
paint, and it is the fault of design review item R3 moved one stage later.
The committed model switches the paint when the first row of the pass reaches
the paint stage, and then it passes. The RTL must carry the pass-start bit
with that row, also when the row is empty and will not be sent, and switch
the paint at the one stage that reads it. Every later stage must carry the
paint values, or the painted pixels, with the row. ``crd_next_free`` then
rises in the cycle after that switch, not after the FIFO read. The bench
test of back-to-back passes with different paints must hold ``pix_ready`` low
while the last row of a pass waits and the next pass's first block is
already in the FIFO.

Other rules the models depend on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A row leaves the paint stage only when the pixel register is free, and an
  empty row is dropped from the pixel register without waiting for
  ``pix_ready``. A pass whose last row is empty therefore finishes only after
  its earlier beats have been taken.
* The walker treats ``crd_next_free`` as a single token. It gives the token
  up when it sends ``pnt_load`` and takes it back when the signal rises. The
  partition registers its ports, so the level can still read 1 for a few
  cycles after the walker's own load, and a walker that reads the level
  directly could load twice. This variant was not run.
* ``pnt_load`` reaches the next-pass register two cycles after it is sent,
  and the first block of the pass needs at least six cycles to reach the
  FIFO. The model applies the load in the same step as the send. Any
  change that makes the paint path slower than the block path breaks this.
* Credits return when an entry leaves the FIFO. A pass can be longer than
  the FIFO, and holding credits until the pass ends deadlocks.

What the models leave out
-------------------------

* Edge evaluation, sample positions and the top-left rule. The cover mask is
  free in every cycle.
* Counts wider than 2 bits, and more than one word with real counts. The
  other word is only a marker, which is enough because the pipeline's
  control never depends on the counts.
* The two halves of a 16-lane block draw their sign and fill rule apart, a
  wider stream than the walker sends. The joining of the halves into one
  ``cov_`` word is not modelled.
* The post-reset clear, resets in mid-traffic, and the four banks, which
  are assumed to be in step.
* Stencil blocks in the pass flow. They take no credits and only share the
  broadcast with the cover blocks.
* More than one paint slot, more than three paths, the FIFO's full depth of
  eight and rows per block beyond two.
* The paint and merge arithmetic, and the AXI4-Lite handshake, apart from
  the commit as one atomic step.
* Liveness is checked as reachability, not under fairness, and only for
  the bounded stream of three paths.

Release 2.1: row enables and per-row forwarding
-----------------------------------------------

In release 2.1 a block reads and writes only the bank rows it uses, and
each row has its own forward hit (*Sutri-PFU specification*, "Release 2.1:
register file clock gating"). ``bank_rows.m`` models that pipeline. We wrote
it after the RTL change, so it follows the RTL's enables, and it keeps the
form of the bank pipeline model: one rule firing per clock edge, two block
words of which one holds counts, 2-bit counts and both lane counts from one
source. ``bank_pipeline.m`` is unchanged and still stands for the releases
up to 2.0. ``run.sh`` runs the new model after the other two.

The model contains:

* the S1 row tests of a stencil block as a free choice of the covered rows
  of its half, any subset and none included, drawn at the edge that ends
  S1. A cover block uses every row of its half.
* a read for every used row that is not forwarded and a write for every used
  row, with the macro returning the old word when S2 writes it on the same
  edge
* the compare per macro as the RTL makes it: row m of the block in S1 hits
  when the block in S2 writes macro m at the same word
* the forward register with one row per macro row, one half wide at 16
  lanes, each row loaded only when it is written and holding its data
  otherwise
* the post-reset clear, one word a cycle in all four macros, over counts
  that are unknown until it has written them
* at 16 lanes, two cycles for a block and a broadcast at most every second
  cycle

Data that nothing has defined is the marker value ``UNKNOWN``: a row before
the clear, the output of a skipped read and a forward row never loaded. A
block that takes such data fails. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - The count that S2 takes for a row it writes equals the reference
       (this also covers what a cover block reads)
     - S2
   * - A block on word 0 never sees word 1's counts
     - S2
   * - No row is written from undefined data
     - S2
   * - A used row is forwarded only when the block in S2 writes the same
       macro at the same word
     - S1
   * - No used row is forwarded at 16 lanes
     - S1
   * - A block writes only the rows it uses
     - S2
   * - Macro contents equal the reference, and no row is unknown once the
       clear has written it
     - every cycle

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

The RTL leaves the row's own use out of the compare, which keeps the lane
tests off the hit path, so a row that the block in S1 skips can hit. That
hit has no effect, because the row is neither read nor written. The model
makes the same compare and applies the forwarding checks to used rows only.

Word 1 is the tracked word because the clear writes it last, so the first
block can be on the last word cleared. That block may be broadcast at the
edge that ends the clear, which is earlier than the walker can send it.

A first version that counted all four rows at 32 lanes had explored 4.8
million states after six minutes, with 2.7 million more waiting, when we
stopped it. The four rows are interchangeable at 32 lanes, because
every rule treats them alike, so a fault in any row also shows in row 0.
Only row 0 keeps a count there, and rows 1 to 3 hold a marker for the
tracked word that the checks compare in the same way. We checked this once
with all four rows counting modulo 2, which found no error in 1,108,007
states and 409 seconds. At 16 lanes the halves are not interchangeable, so
all four rows count.

In silicon a skipped read leaves the macro's last read data on its outputs.
The model gives ``UNKNOWN`` instead, which is stricter, since a design that
uses the stale data is wrong anyway.

The lane tests are one lane per row, so a used stencil row always changes
its count. The lanes of a row share its enables and its path through S2, so
more lanes would add states and no new order of events.

State counts and times
~~~~~~~~~~~~~~~~~~~~~~

The figures come from one run of ``run.sh`` with Rumur 2025.02.02 and two
threads. All five models and the broken variants below took 6 minutes 12
seconds, compiling included, while a two-thread run shared the machine. The
three older models gave the state and rule counts of the earlier runs, in
116, 1 and 97 seconds.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - bank rows, 32 lanes
     - 277,007
     - 11,963,031
     - 89 s
     - no error
   * - bank rows, 16 lanes
     - 256,071
     - 2,188,255
     - 15 s
     - no error

``run.sh`` also builds ten broken variants, chosen with ``VARIANT`` in the
model, and fails unless each of them stops on the check given below. They
run on one thread, so the search order and the trace stay the same from run
to run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Lanes
     - Check that fails
   * - 1, a row hits when the block ahead wrote any row
     - 32
     - ``row forwarded that the block ahead did not write``
   * - 1
     - 16
     - ``row forwarded at 16 lanes``
   * - 2, the compare leaves out the word
     - 32
     - ``row forwarded that the block ahead did not write``
   * - 3, a cover block uses only rows with a covered lane
     - 32
     - ``macro contents equal reference``, after the cover
   * - 4, at 16 lanes a block uses rows of both halves
     - 16
     - ``skipped row written``
   * - 5, the clear writes nothing
     - 32
     - ``macro contents equal reference``, right after the clear
   * - 6, a stencil block always uses row 1
     - 32
     - ``skipped row written``
   * - 7, no forwarding
     - 32
     - ``read differs from reference``
   * - 8, forwarded rows are not written
     - 32
     - ``macro contents equal reference``
   * - 9, the compare looks at the forward row, which serves both halves at
       16 lanes
     - 16
     - ``row forwarded at 16 lanes``
   * - 10, a cover block reads only rows with a covered lane
     - 32
     - ``undefined row data taken``

Variants 2, 4, 7, 8 and 9 pass at the other lane count, where the fault
never acts, because at 16 lanes no row is forwarded and at 32 lanes there
are no halves. We also ran some variants once by hand with the forwarding
checks removed, to see what the data checks alone find. Variant 1 then
fails with word 1's counts in a word 0 block, variant 2 and variant 9 with
a read that differs from the reference. Variant 1 with every forward row
loaded on each write, which is how release 2.0 loads the register, fails on
undefined data.

The forward register's load enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A variant that loads every forward row whenever the block in S2 writes any
row passes at both lane counts (326,007 and 285,415 states). It is the
per-macro write term in the compare that keeps a row which the block ahead
skipped from being forwarded, not the load enable. Loading only the written
rows saves the forward gates' clock power and nothing else. The counts and
the ``rclk`` and ``wclk`` pulses of such a design are all correct, so a bench
can find that fault only by counting the pulses of the forward register's
own gates.

Cases for the bench
~~~~~~~~~~~~~~~~~~~

Each trace is a case that the release 2.1 bench must contain. At 32 lanes
they are:

* Two blocks back to back on one word covering different rows (variant 1).
  The second block must read its row from the macro. It must not take the
  forward row, which still holds the last block that wrote that row,
  possibly on another word.
* Two blocks back to back on different words covering the same row
  (variant 2). The second block must read the macro.
* Two stencil blocks back to back on one word covering the same row
  (variants 7 and 8), the case of the specification's example. The second
  block takes the forward row, does not read the macro and still writes the
  row.
* A stencil block on one row, then at once a cover block on the same word
  (variants 3 and 10, and variant 1 with every forward row loaded). The
  cover block takes that row from the forward register, reads the other
  three, writes all four and reports the coverage of all four.
* A stencil block that covers one row, or none (variant 6). It writes that
  row's macro once, or no macro at all.
* A reset followed by a cover block on a word that no stencil block has
  touched (variant 5): no lane is reported and all four macros see 128
  writes during the clear.

At 16 lanes they are a block whose lower half covers row 0 and whose upper
half covers row 2 or row 3 (variants 1 and 9), where neither half may
forward, and a lower half that covers row 0 and must not write macro 2
(variant 4). For the first case at 32 lanes, with block X on word 5 the last
to write row 1 and blocks P and Q on word 9 covering rows 0 and 1:

.. list-table::
   :header-rows: 1

   * - Cycle
     - S0
     - S1
     - S2
   * - 1
     - P
     -
     -
   * - 2
     - Q
     - P reads row 0
     -
   * - 3
     -
     - Q reads row 1, no hit
     - P writes row 0
   * - 4
     -
     -
     - Q adds to row 1 from the macro and writes it

With variant 1, Q's row 1 hits in cycle 3, and in cycle 4 it takes forward
row 1, which holds X's row 1 of word 5. In the model's trace X is the clear
of the tracked word, whose zeros a bench cannot tell from the zeros of word
9. The bench test must therefore give row 1 different counts at the two
words, and check that macro 1's ``rclk`` rises at the end of cycle 3.

What the release 2.1 model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane tests, the top-left rule and lanes beyond one per row.
* The counts of rows 1 to 3 at 32 lanes, and counts of word 0.
* The RTL's compare while S1 holds no block, which meets an S2 that writes
  nothing.
* The S3 register and the resolve, which release 2.1 does not change.
* The clock gates themselves, ``test_mode``, resets in mid-traffic and the
  fan queue. The model takes a gated pulse to be the same event as its
  enable.
* The pulses of the forward register's gates.
