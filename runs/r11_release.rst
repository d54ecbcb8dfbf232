r11: release 1.0
================

Release 1.0 is built from commit ``b195908``. We ran ``make release
RUN=r11`` once, uninterrupted, in a fresh clone of that commit with an empty
``build/``. It built every level from RTL to GDS (partitions first, four
threads), ran the sign-off command on each level with ``-j 6 --release``,
then flat timing in both modes at SS and FF, the project's own checks, the
hand-off with its constraint checks, and the timing excerpts. The whole run
took 89 minutes: 7 for the layouts, 15, 21 and 43 for the sign-off of the
bank, the cover and the top, and 4 for flat timing, the checks and the
hand-off.

Sign-off
--------

With ``--release`` nothing may be open, and the ``record`` check compares
every figure with ``runs/signoff.csv``. Every level passed:

::

   SIGNOFF PASS sutri_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The summary lines of each log, without their notes, are in
``runs/signoff/``. The figures that the command printed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sutri_bank``
     - ``sutri_cover``
     - ``sutri_pfu``
   * - synthesized cells
     - 9,177
     - 20,944
     - 17,278
   * - die area (um2)
     - 5,617.4
     - 7,203.7
     - 57,079
   * - setup slack, SS (ps)
     - +41.0
     - +63.7
     - +43.2
   * - hold slack, FF (ps)
     - +9.9
     - +7.7
     - +9.5
   * - power, TT (mW)
     - 47.27
     - 8.68
     - 230.81
   * - power window (ns)
     - 1134 to 6609
     - 9597 to 16872
     - 1134 to 6609
   * - stencil blocks per kcycle
     - 1000
     - 1000
     - 1000
   * - cover beats per kcycle
     - 844
     - 844
     - 844

The top counts each bank at 47.26 mW and the cover at 8.682 mW, from their
own runs. The timing figures equal those of r08 and the power figures those
of r10, which were built from the same RTL and scripts.

Flat timing
-----------

::

   flat timing func SS: setup 34.2 ps, hold 25.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 211.6 ps, hold 7.4 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift SS: setup 183.0 ps, hold 25.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing shift FF: setup 211.6 ps, hold 7.4 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat

The worst setup path at SS lies inside ``u_bank1`` (from ``s0_a[0][3]`` to
a column term of edge 0), and the worst hold path at FF inside ``u_cover``
(from lane 6 to lane 5 of the paint pipeline). Neither crosses a partition
pin. Both, with the worst path through a
partition pin and the worst path of every level's own sign-off, are quoted
in ``runs/timing_excerpts.rst``, which this run wrote.

Own checks
----------

::

   utilization sutri_bank: 52.11%, target 54.0% within 2.0 points
   utilization sutri_cover: 58.94%, target 58.0% within 2.0 points
   channels: passed (build/sutri_pfu/final.odb)
   vt all levels: 11258 of 111487 cells SLVT, 10.1% (at most 35%)
   ir sutri_bank + sutri_pfu VDD: 2.726% (at most 3.0%)
   ir sutri_bank + sutri_pfu VSS: 2.508% (at most 3.0%)
   ir sutri_cover + sutri_pfu VDD: 2.251% (at most 3.0%)
   ir sutri_cover + sutri_pfu VSS: 2.217% (at most 3.0%)
   FIGURE fan_to_write_cycles 11
   sutri_pfu: scan shift passed, longest chain 388 flops
   RESET PASS

All six channels are 11.976 um. The latency is 11 cycles at 32 lanes and
12 at 16. The reset check passed on the RTL, on the RTL with the
partitions' netlists and on the top's netlist, and the layer pipe on the
RTL and on the routed netlists. The Vt mix is 15.5% in the bank, 2.3% in
the cover and 9.1% in the top's own cells.

The pin edge check (``check-pins``) was added to ``make checks`` after this
run. Run alone on this run's layout, it passed, and its table equals the
one in *Sutri-PFU integration notes*, section "Pins".

Hand-off
--------

::

   handoff: 45 files listed, 45 copied, 45 held, 0 faults

Every stand-alone hand-off constraint file was timed against the level's
own constraints before it was copied. The resolved files match the
originals within 0.05 ps on inputs. On outputs they drop the credit for the
clock's common path, so the top's hold at FF reads 16.04 ps against 17.28
ps (*Sutri-PFU integration notes*, section "Hand-off").

The routed picture of the top, ``doc/images/sutri_pfu_final.png``, was
drawn again from this run's database and is byte for byte the committed one.

After the release
-----------------

Three commits after the release change what ``make`` runs. The first holds
the top's detailed routing to a global route without overflow, in place of
4 tracks, and corrects a comment. ``make layouts`` from it gave the release's DEF,
netlist, SPEF, LEF and Liberty at every level byte for byte, and GDS whose
geometry the layout viewer's comparison found equal (only the date in the
header differs). The second adds ``check-pins`` to ``make checks``. The
third changes only the 16-lane floor of the bench's cover section, so the
32-lane bench that sign-off runs checks the same as before.

What the run does not show
--------------------------

* The register files have typical-only views, derated by 10%, so every
  timing, power and drop figure that touches them is an estimate.
* The sign-off DRC deck ran on a sample of windows (36 of the bank's 70,
  36 of the cover's 81, 116 of the top's 578), as the command draws them.
  Markers in the rules that stock blocks break too are counted, not judged.
* The RTL-to-netlist comparison is not a full proof at every level: at the
  top, 219 of 17,060 compare points rest on 20,000 random cycles, in the
  bank 720 of 5,439 and in the cover 905 of 14,238.
* The latency is measured on the RTL only, and scan capture is not
  simulated (*Sutri-PFU verification*, section "What is not checked").
* The top's LEF was read back by the layout tool in the run. Its Liberty
  was read back by the timing tool after the run, at each corner: one cell
  ``sutri_pfu`` with 1,730 signal pins, the LEF's 1,732 less VDD and VSS.
  Neither view has been used in a chip.
