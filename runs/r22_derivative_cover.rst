r22: the cover laid out again for the 3:2 derivative
====================================================

The cover's RTL, constraints and budgets are the grade's; only its outline
and pins change (``flow/sutri_cover/derivative_3x2.tcl``). It is built in
``build/3x2/sutri_cover`` by the grade's steps.

Outline and pins
----------------

The outline is 45.36 x 158.76 um (840 sites by 588 rows, 7,201.4 um2),
the grade's area in the height that the derivative's strips leave at the
east end (*Sutri-PFU top floorplan*, section "The 3:2 derivative"). The
core loses more to its 1.08 um margin in a narrow outline (6,765.1 um2
against 6,841.6 um2), so the same cells fill it to 58.3% where the grade's
cover was at 57.4%. Coverage comes in over 30 um in the middle of the west
edge, pixels leave over 110 um of the east edge, and paint and credits sit
on the north edge from 6 to 36 um, beside the top's configuration block.
The first layouts had the paint pins from 1 um; the top's global route
then had a track over where the north strip narrows over the cover's
north-west corner (run r21), and the pins moved 5 um east.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - The grade's cover (r20)
     - The derivative's cover
   * - outline
     - 83.376 x 86.4 um
     - 45.36 x 158.76 um
   * - utilization at the routed layout, without fill
     - 57.4%
     - 58.33%
   * - cells at the routed layout
     - 24,227
     - 24,247
   * - setup at SS, hold at FF, flow's extraction
     - +35.5 ps, +9.7 ps
     - +27.7 ps, +10.0 ps
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - hold cells, on scan inputs
     - 966, 45
     - 970, 29
   * - spare clusters of 14
     - 32
     - 28

Spares go in by the grade's plan, 2% of the cells with a third at the
paint and output control, but in the tall outline the grid search found
only 18 windows with logic where it wanted 23, so the cover holds 28
clusters (392 cells, 1.75%) against the 33 that the plan asks for. This is
left as it is in release 2.0 and listed as a miss.

The scan shift check first stopped on chain 11, which repair had routed to
its port through a pair of ``CKINVDCx14`` clock inverters that the tracer
did not follow; it now follows the kit's clock inverter as a data inverter,
and every chain shifts (longest 390 flops).
