r07: sign-off of the top
========================

The first whole sign-off of the top failed structure, crossings, IR drop,
DRC, LVS and levels.

::

   fail gds/cells: 6 cells differ between the GDS and the database: u_bank1 (sutri_bank)
        is not at its place in the GDS ...
   fail drop/VDD: 5.16 % (at most 2), 36.1 mV at u_bank1 (187.44, 119.409)
   fail drivers: 24 nets with drivers that can fight ...: scan_out[28], scan_out[29], ...
   fail unlisted/func: 854 crossings with no [[crossing]] entry: ... (cfg_clk) to ... (clk)

* The GDS merge placed each mirrored bank about its DEF corner, as if it had
  no size, because a partition comes in as an empty foreign cell. The merge
  now moves a block's origin by its abstract's size for its orientation.
  The thousands of DRC markers of that run came from the misplaced banks.
* Each bank draws its current through the M7 straps that cross its M6
  straps. M7 went from 10.8 to 5.4 um, and M8 and M9 from 21.6 to 6.4 um.
* The RTL's tie on the top's own scan outputs stayed behind a synthesis
  buffer after stitching, so the buffer fought the chain's last flop. The
  whole unloaded cone now goes, as in the partitions.
* ``cfg_clk`` is ``clk`` divided by two with aligned edges, and is now
  declared related to it; the ignored AXI protection bits are listed as
  unread inputs.

The second run passed every check but ``levels``:

::

   PASS  ir      2 of 2 items passed
   PASS  drc     3 of 3 items passed   (116 of 578 windows; stock rules not judged)
   PASS  lvs     7 of 7 items passed
   PASS  slack  36 of 36 items passed
   FAIL  levels  0 of 2 items passed
         fail sutri_bank: no run of its own has judged this GDS

The partitions' GDS had been streamed again by the changed merge script
after their own runs, so their runs were repeated on the new files and the
top was run again (the table of runs gives that result).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack
     - +35.2 ps
     - +43.2 ps
   * - hold slack
     - +9.2 ps
     - +9.5 ps
   * - static drop, VDD
     - 5.16%
     - within 2%
   * - power (the workload)
     - 219.6 mW
     - 32.9 mW

The second run's power, 32.9 mW, is about the top's own logic alone, where
the first run's 219.6 mW held the four banks and the cover at their own
runs' power. The partitions' runs no longer matched their GDS in the second
run (the levels failure), so its power and its IR pass leave the partitions
out and do not stand.

The partitions were run again on their new GDS (both SIGNOFF PASS), and the
third run of the top gave SIGNOFF PASS, with each bank counted at 46.69 mW
and the cover at 0.71 mW of their own runs:

::

   PASS  ir      2 of 2 items passed
   PASS  drc     3 of 3 items passed
   PASS  levels  2 of 2 items passed
   SIGNOFF PASS sutri_pfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
   * - setup slack
     - +43.2 ps
   * - hold slack
     - +9.5 ps
   * - power (the workload, partitions included)
     - 220.4 mW
   * - static drop at the top, VDD / VSS
     - 1.90% / 1.88%
   * - summed with the bank's drop, VDD / VSS
     - 2.69% / 2.46% (own check)

The summed drop is the project's own check (``make checks``), which adds
each partition's drop from its own run to the top's, rail by rail. The
register files' power is the specification's per-macro figure, so power and
drop are estimates.
