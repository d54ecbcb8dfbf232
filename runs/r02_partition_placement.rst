r02: partitions through placement
=================================

Both partitions were floorplanned from their synthesized area (bank
92.88 x 60.48 um, cover 83.376 x 92.88 um), scan flops swapped in, placed
with timing, repaired and legalized (``make LEVEL=... detail``), at SS with
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Global placement WNS
     - Detailed placement WNS / TNS
     - Hold
     - Utilization
     - SLVT
   * - ``sutri_bank``
     - positive
     - +46.6 ps / 0
     - +22 ps
     - 50.3%
     - 17.3%
   * - ``sutri_cover``
     - -31.8 ps
     - +0.2 ps / 0
     - +22 ps
     - 50.0%
     - 5.4%

Timing-driven placement first took the SLVT share to about 47%, over the
specification's 35%. A swap back to LVT of the cells with slack to spare
(``flow/lib/vt.tcl``) now holds it at 30% or below at every stage.

The cover's worst paths run through the gradient stage of the paint
pipeline (``u_paint.dx_3`` to ``position_4``), with no margin left for the
clock tree at this point. They closed after the tree (r03), so the pipeline
was left as it is.
