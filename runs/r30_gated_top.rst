r30: the top of release 2.1
===========================

The top was synthesized again from the gating copy (the fan queue's
wrappers now gate their macros' clocks) and laid out in ``build/lp`` on the
derivative's floorplan and settings, on the gated bank of run r28 and
release 2.0's cover. Synthesis gave 18,177 cells against release 2.0's
18,128. Each layout took about two minutes to its routed database, so every
change below was judged on a whole layout, at global route first.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Settings of ``derivative_3x2_lp.tcl``
     - Tracks over, before / after repair
     - Setup at global route / final
     - What the layout showed
   * - none
     - 0 / 0
     - -1.8 / -3.8 ps
     - 182 of the configuration block's 1,418 cells east of the corner
       keep-out, over the cover; a delay cell on ``fan_valid``'s port
       buffer net, shared with the path to ``fan_ready``
   * - early first bus stage (25 ps), below
     - 1 / 1
     - 
     - the track over at the cover's north-west corner, where the
       configuration cells spread
   * - and the strip over the cover capped at 45% in global placement
     - 1 / 1
     - 
     - no configuration cell east of the keep-out; the track over moved to
       the south strip, then to the crossing
   * - and a setup round after the hold round
     - 1 / 1
     - 
     - the same track over at the crossing
   * - the early stage at 15 ps instead
     - 1 / 1
     - 
     - 
   * - cap and setup round, no early stage
     - 0 / 0
     - +23.0 / +16.8 ps
     - 3,345 hold cells
   * - and the bank's pins copied from the grade's bank (r28)
     - 0 / 1
     - 
     - one track at bank 2's pin corner, (121.4, 91.2) um, where the gcell
       over the bank's edge holds 13 tracks
   * - and the top's pins copied from release 2.0
     - 0 / 3
     - 
     - three edges over inside the configuration block at x = 222 um;
       without the cap 6 / 2 there, without the setup round 0 / 3
   * - released: the bank's pins copied, cap, setup round, one track
       allowed
     - 0 / 1
     - +21.9 / +21.9 ps
     - 0 router violations, hold +9.1 ps (flow), 3,668 hold cells

Every layout of the gated build had zero or one track over before repair
and one to three after it, and each change moved the track rather than
removing it. Release 2.0 routed with none, and its reserve trials (run r25)
found 15 tracks over at 15% reserve, so the top has little routing margin
anywhere at the flow's 10%. Release 2.1 therefore starts detailed routing
from one track over (``route_overflow_allowed 1``), which the router
resolves with no violation. The plan's global route with no overflow is
missed by that one track.

The top's pins are those that the pin placer gives on the new netlist.
They keep release 2.0's edges, layers and spans, but for the south half of
the compositor inputs (1.260 to 20.112 um of the west edge against 1.168 to
20.172 um) and ``cfg_rst_n`` (226.064 um against 223.248 um), and 1,270 of
the 1,730 signal pins stand at other places within their spans. Copying
release 2.0's pins gave three tracks over in the configuration block, so
the integration notes give release 2.1's own pin table.

Hold cells on the input paths
-----------------------------

The review of release 2.0 put its 3,723 hold cells (2,998 in release 1.3)
down to the derivative's later clock. Measured on release 2.0's routed top,
that does not hold: the ``clk`` mean at SS is 332.8 ps against 320.3 ps in
release 1.3, 12.5 ps later, which adds about 1.3 ps of hold need under the
derates. The need comes from the port delays, which count from the clock
arrival at the register nearest the mean. The 5% derates on that latency,
with no common clock path to credit, leave each input path about 25 ps of
hold to find at FF (48 ps at SS), against about 15 ps of port buffer. With
the repair's 10 ps margin that is 34 to 46 ps a bit.

Clocking the first bus stage early from the tree addresses it at its cause.
A trial step moved the branches that clock only the first stage closer to
the root until the stage sat about 25 ps ahead of the mean at SS, within
the port register window. On release 2.0's top it gave:

.. list-table::
   :header-rows: 1

   * - Figure, release 2.0's top
     - As released
     - First stage early
   * - hold cells, all
     - 3,723
     - 2,814
   * - on input paths (compositor, fan, AXI4-Lite)
     - 2,389 (1,849, 392, 126)
     - 1,554 (1,000, 390, 137)
   * - first stage against the ``clk`` mean, SS mean (earliest)
     - -1.4 (-11.8) ps
     - -22.1 (-31.3) ps
   * - stage 1 to stage 2 setup at SS, worst (median)
     - +462.8 (+577.0) ps
     - +411.2 (+600.3) ps
   * - stage 1 to stage 2 hold at FF, worst
     - +33.3 ps
     - +31.7 ps
   * - global route
     - 0 / 0
     - 0 / 0

The fan input registers were left on the tree, because the queue macros'
write data leave them only 22 ps of hold at FF, less than one tree buffer.
On the gated top, however, all three placements with the early branches
ended one track over after repair, against none for the same settings
without them (table above), so release 2.1 does not clock the first stage
early and the trial step was not kept in the flow. The released top's hold
cells fell for other reasons:

.. list-table::
   :header-rows: 1

   * - Hold cells (flow's netlist)
     - Release 2.0
     - Release 2.1
   * - all
     - 3,723
     - 3,668
   * - on input paths
     - 2,389
     - 2,005
   * - compositor / fan / AXI4-Lite / scan inputs
     - 1,849 / 392 / 126 / 21
     - 1,607 / 281 / 103 / 13

Finding 1 of the review is therefore answered by its measured cause and the
trial's figures, and left open in the released top.

What was not checked
--------------------

The early first stage was judged on the flow's extraction and never signed
off. Its need and room were measured on release 2.0's top only.
