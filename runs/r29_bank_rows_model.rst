r29: model check of the gated bank pipeline
===========================================

``make model`` ran the two released models unchanged and the new
``model/murphi/bank_rows.m`` at both lane counts, then built ten broken
variants of the new model and required each to stop on its own message
(*Sutri-PFU model check*, section "Release 2.1: row enables and per-row
forwarding"). The run took 6 minutes 12 seconds on two threads, with every
model inside its five minutes. The checker came from the machine's package
of the same name, installed for the run.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``bank_pipeline``, 32 lanes (unchanged)
     - 534,750
     - 39,213,750
     - 116 s
   * - ``bank_pipeline``, 16 lanes (unchanged)
     - 37,300
     - 218,788
     - 1 s
   * - ``pass_flow`` (unchanged)
     - 5,017,476
     - 22,311,363
     - 97 s
   * - ``bank_rows``, 32 lanes
     - 277,007
     - 11,963,031
     - 89 s
   * - ``bank_rows``, 16 lanes
     - 256,071
     - 2,188,255
     - 15 s

No error was found in the revision. The broken variants gave the
counterexamples that the model check page lists as cases A to G. Each
variant has its fault in the RTL among the access check's targeted
mutants, or is a fault of the counts that the bench already catches, and
each of those was killed:

.. list-table::
   :header-rows: 1

   * - Model variant
     - Case
     - Killed in the RTL by
   * - a row hits when the block ahead wrote any row
     - A
     - ``gating_hit_any_row`` (access check)
   * - the compare leaves out the word
     - B
     - ``gating_hit_any_word`` (access check)
   * - no forwarding, or forwarded rows not written
     - C
     - the bench's ``test=forward`` (counts)
   * - a cover block uses or reads only covered rows
     - D
     - ``gating_cover_ignored`` (access check)
   * - a stencil block always uses row 1
     - E
     - ``gating_row_tied_high`` (access check)
   * - the clear writes nothing
     - F
     - ``gating_write_no_clear`` (access check)
   * - at 16 lanes both halves used, or the compare across halves
     - G
     - ``gating_half_ignored`` (access check, 16 lanes)

One finding changed a comment, not the design: loading every forward row on
any write of the block passes the model, because the compare's write term
alone keeps a skipped row from being forwarded. The per-row load saves the
register's clock. Only the access check's count of the forward gates'
pulses sees that mutant (``gating_forward_every_write``).

The model leaves out the lane tests themselves, more than one lane a row,
the S3 outputs, the clock gates and test mode, resets in mid-traffic and
the fan queue. At 32 lanes only row 0 keeps a count (a run with all four
rows counting modulo 2 found no error in 1,108,007 states, but took 409
seconds and is not in ``make model``).
