r31: power of release 2.1 against release 2.0
=============================================

Power was taken at TT in mode ``func`` from the locked workload run, as
sign-off takes it, for the gated bank at its own window (the stencil burst)
and, with scratch copies of its configuration that change only the window,
at the cover section and over 150 to 300 ns, where the banks have finished
their post-reset clear and no block has reached them yet. Release 2.0's
bank was run at the same two extra windows. The top's figure counts every
partition at its own run's power, and the top's own logic is that figure
less the partitions'. The register files' power rests on their
typical-only Liberty views, and the locked limits add 5.5 mW for each
128x64 macro and 3.3 mW for each 64x64 macro as the specification's figure
for analysis, in both releases, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Level and window
     - Release 2.0
     - Release 2.1
     - Change
   * - ``sutri_bank``, stencil burst (its own window)
     - 52.20 mW
     - 39.12 mW
     - -13.08 mW
   * - ``sutri_bank``, cover section
     - 47.71 mW
     - 33.83 mW
     - -13.88 mW
   * - ``sutri_bank``, no traffic (150 to 300 ns)
     - 46.57 mW
     - 22.80 mW
     - -23.77 mW
   * - the bank's four register files (Liberty part), stencil burst
     - 24.19 mW
     - 11.55 mW
     - -12.64 mW
   * - ``sutri_cover``, cover section (reused)
     - 9.74 mW
     - 9.74 mW
     - 
   * - top's own logic, stencil burst
     - 34.55 mW
     - 23.08 mW
     - -11.47 mW
   * - the queue's two register files (Liberty part)
     - 12.09 mW
     - 0.74 mW
     - -11.35 mW
   * - ``sutri_pfu``, each level at its own window
     - 253.10 mW
     - 189.30 mW
     - -63.80 mW

Both goals are met: the bank at 39.12 mW against at most 47.0 mW, and the
unit at 189.30 mW against at most 228.0 mW. With no traffic the bank's
macros see no clock edge at all, so the gated bank drops to less than half
of release 2.0's. In the stencil burst a block enters every cycle, and the
saving comes from the rows that blocks skip.

Row accesses skipped
--------------------

The plan estimated that about 40% of the burst fans' row accesses hold no
covered lane. A scratch monitor on the gated RTL's workload run counted
bank 0's row writes over the stencil burst's window (1,032 to 6,014 ns):
10,171 of 21,900 row slots of stencil blocks were used, so 53.6% were
skipped. The access check's own burst of triangles over about 5 x 5 blocks
gives 53.2% at 32 lanes. The plan's figure was low, and the saving in the
burst is larger than its estimate of about 10 mW a bank.

What was not checked
--------------------

The windows other than the stencil burst are not sign-off's and were run
only for this table. Glitch power is not counted, because the activity
comes from a run without cell delays.
