Sutri-PFU design review
=======================

The plan was reviewed before any design work by readers who were given only
the requirements and the plan, and who worked concrete cases through it step
by step. Only faults shown with a failing case were kept. The plan was
corrected for each finding, and the corrected plan is the specification.
Findings S1 to S4 were raised against the corrected plan, and S5 and S6
against the signed-off build. They are settled in the specification in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 16 lanes both halves of a block have the same word address. The
       second half hits the forward register and takes rows 0 and 1 as its
       own, so each stencil block writes the wrong counts into rows 2 and 3,
       and a cover block resolves zeros.
     - serious
     - The S1 to S2 compare includes the half. A half is next read two cycles
       after its write, so at 16 lanes the forward register never hits.
     - ``make model`` (bank pipeline at both lane counts, run r12),
       ``test=forward`` in the 16-lane bench run (``tests/run_lanes16.sh``)
   * - R2
     - Counted over all cycles, a full-tile rectangle with its cover pass
       gives about 350 stencil blocks per thousand cycles against 1000,
       because the credit-limited cover walk (four beats per full block)
       holds the walker.
     - serious
     - The figure is measured over the workload's stencil burst (queue full,
       ``pix_ready`` high, steady acceptance). The cover pass runs at the
       pixel port's rate and is outside it.
     - ``test=workload`` and its ``FIGURE stencil_blocks_per_kcycle``
   * - R3
     - Credits come back when the FIFO pops, before painting. With
       ``pix_ready`` low after the last pop, the walker starts the next pass
       and changes the paint, and the stalled beats leave with the new paint
       and tile.
     - serious
     - A pass-start bit travels through the broadcast, the ``cov_`` outputs
       and the FIFO. The cover holds a next-pass paint and tile register and
       switches at the pass-start beat.
     - ``test=backpressure``, ``make model`` (pass flow, run r12)
   * - R4
     - A gradient slot spans several AXI words. A pass that starts between
       the writes paints with a mix of old and new values, and software
       cannot see when passes start.
     - serious
     - Staging registers with a one-cycle commit per slot, and status of
       passes started and finished.
     - ``test=commit``
   * - R5
     - West of the hub the central channel carried the broadcast twice
       (walker to hub, and hub back to mid-bank pins), plus coverage and
       paint, about 700 nets against about 509 M4 and M6 tracks in 14 um.
       A channel without logic is also capped at 12 um.
     - serious
     - The bank pins move to each bank's inner corner and the broadcast forks
       at the crossing. Plain channels are at most 12 um. The config
       registers sit beside the cover, so paint does not cross the die.
     - run r06 (the top's global route without overflow),
       ``make check-channels`` and its fault entry ``moved_bank``
   * - R6
     - A 12 um strip gives 328 usable tracks for 272 bus bits plus the
       stage 2 flops' wiring, clock and power vias, and 272 pins do not fit
       the M4 positions of 12 um of edge.
     - serious
     - Strips of about 18 um, and each half's pins spread over about 40 um
       of edge on M4 and M6.
     - run r06 (the top's global route without overflow),
       ``make check-pins`` and its fault entry ``pin_off_edge``
   * - R7
     - Outlines sized from synthesized area at 54% and 58% end at 57 to 63%
       (bank) and 64 to 73% (cover) after hold buffers, taps and the usual
       growth to routing, while utilization is judged on the final layout.
     - serious
     - Utilization is defined on the final routed layout. First estimates
       carry 15% growth, and outlines are set at RTL freeze from the routed
       areas of the first full pass.
     - ``make check-utilization`` and its fault entries
       ``bank_placed_utilization`` and ``cover_placed_utilization``
   * - R8
     - Samples lie on the vertices' 1/16 grid. A quad fanned from
       (10.375, 8) has a shared edge on x = 10.375 through bank 0's samples.
       With a strict test neither fan counts them and a seam at 3/4 coverage
       appears, and with ``E >= 0`` both count them.
     - serious
     - Top-left rule. Edge setup subtracts one unit from the origin value of
       each edge that does not own its boundary, and the banks test
       ``E >= 0``.
     - ``test=shared_edge``
   * - R9
     - With synchronous reset everywhere, a register behind a closed clock
       gate keeps its old or random value through reset (paint slots under a
       configuration reset, walker and bank control).
     - serious
     - Every clock gate is forced open while its domain's reset is asserted.
     - ``make check-reset`` and its fault entry ``queue_count_unreset``,
       ``test=core_reset``, ``test=cfg_reset``
   * - R10
     - Counters on ``cfg_clk`` that sample one-cycle core strobes count only
       every second one.
     - minor
     - The counters run on ``clk`` and are read across.
     - ``test=workload``, ``test=random`` (seeds 1 and 2), counters against
       the reference model
   * - R11
     - Flow constraints that hold ``test_mode`` at 1 leave gated flops
       untimed in shift, so shift hold is not repaired before sign-off.
     - minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       the sign-off modes fix them.
     - ``make signoff`` (the slack check in mode ``shift``), run r11
   * - R12
     - With only M8 and M9 at the top joined to the partitions' M6, the
       queue macros (supply pins on M4) and the top's cells have no
       supply path, and the strip tracks leave out the straps.
     - minor
     - M1 and M2 rails and M5 and M6 straps in the top's regions, joined up
       to M8, M5 straps over the queue macros, and strips of 18 um that
       include the straps.
     - ``make signoff`` (the top's grid check), run r07
   * - S1
     - A path whose fans all walk no block has no cover block, so its pass
       never reports completion, or reports it out of order, and a wait on
       ``PASS_DONE`` hangs.
     - serious
     - The empty path issues no cover block and leaves the next-pass
       register alone. Its pass starts and finishes together once every
       earlier pass has finished, so the counts and tags advance in path
       order.
     - ``test=empty_path``, ``make model`` (pass flow, run r12)
   * - S2
     - A path that spans tiles is sent once per tile with the same tag, so
       seeing its tag in ``last_started`` does not tell software that its
       last sending has started and the slot is free.
     - serious
     - ``PASS_STARTED`` and ``PASS_DONE`` count passes, empty ones included.
       A slot may be committed again once ``PASS_STARTED`` has reached the
       number of the last pass that uses it.
     - ``test=empty_path`` (one path sent for two tiles with one tag and
       slot)
   * - S3
     - The top's IR-drop run has no stated load from the partitions, so the
       drops of the two levels cannot be added against 3%.
     - serious
     - The top's analysis draws each partition's full power (cells and
       macros, from the partition's power run at the top's workload) at
       its supply connections. Each partition's drop is added to the
       top's worst drop, rail by rail.
     - ``make check-ir`` and ``make check-ir-faults``, run r10
   * - S4
     - The plan does not say whether fan coordinates are signed, so a front
       end may send negative vertices for a path that leaves the canvas.
     - minor
     - Coordinates are unsigned 12.4, 0 to 4095.9375. The front end clips
       the path, not single vertices, to the canvas. Vertices at both limits
       are legal.
     - ``test=shared_edge`` (full tiles with corners on 0 and 4095.9375)
   * - S5
     - The cover's power, and so its drop, the top's and the summed drop,
       was taken over the whole workload, in which the cover idles most of
       the time (0.71 mW). A run of full-tile gradient passes with
       ``pix_ready`` high puts far more current into the cover and into the
       east end of the top's grid.
     - serious
     - The workload ends with a cover section of full-tile gradient passes.
       Each level's power is taken over the window in which it works
       hardest, the cover's over the cover section (8.68 mW). No drop went
       over its share, so the grid is unchanged.
     - ``make signoff`` (``power`` and ``ir`` at each level),
       ``make check-ir``, run r10
   * - S6
     - The chip places the unit as one hard block, but the hand-off held no
       abstract and no timing model of ``sutri_pfu`` itself, left out the
       partitions' budgets and the flat timing, and its constraints sourced
       a file of the sign-off command's installation.
     - serious
     - The top's abstract and its models at SS, TT and FF are written one
       corner a run, every level gets constraints with the clock arrival
       written in as numbers, and ``make handoff`` stops on a missing,
       empty or unlisted file.
     - ``make handoff`` with its constraint check and that check's fault
       entry ``handoff_lost_hold_delay``, run r09

The readers also worked through the following and found them sound: the
fan-to-first-write latency (10 to 12 cycles against 15), forwarding at 32
lanes at distances 1, 2 and 3 and between stencil and cover, the edge
function widths and the walker's steps, the sizes of the broadcast and fan
words, the S2 loop with the derated macro access (about 715 ps with hold
buffers), the compositor pipe's segments, the crossings between ``clk`` and
``cfg_clk``, the macro areas and the fit of two facing macro pairs on the
bank's long edge, the edge pin counts, the queue at full and empty, each
reset alone, the clear after reset, count wrap, the SLVT cap, the scan chain
count and the IR split, which is tight inside a bank at about 4.5 to 7 mV of
its 7 mV.

The 3:2 derivative
------------------

The derivative's first sizing was reviewed in one more round by a reader
who was given the requirements, the plan and the released design's
floorplan, budgets and integration pages, and who worked the sizing and
the reused bank's budgets through the second chip's slot. The plan was
corrected for both findings before layout. The derivative's floorplan
keeps the corrected plan's arrangement of partitions, bands and strips,
so it needed no further round. Trial layouts with a 44 um north strip and
an 18 um south strip (run r21) were not kept, since they left that
arrangement. What the trials changed inside the arrangement (pin
spans, keep-outs, fence fill, the configuration block left unfenced and
kept off the strip over the cover, the paint pins 6 um from the cover's
corner, the bus inputs' buffers in the first stages' fences) is given in
*Sutri-PFU top floorplan*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - With the cover about 159 um tall between the strips, the north strip
       over it is 18 um high. Over x = 238.7 to 291.5 um that leaves about
       837 um2 of rows, of which the third bus stage takes 221 um2, against
       about 2,000 um2 of configuration, counter and AXI4-Lite cells at
       release 1.3's fill. A shorter, wider cover that frees the band leaves
       a west band of about 13 um, too narrow for a queue macro and its halo
       beside the hub.
     - serious
     - The configuration block stands in the north strip over bank 1 and
       the cover channel, 31 um high there, under its AXI4-Lite pins. The
       cover's paint and credit pins sit at the west end of its north edge,
       and its budgets are derived from the new distances.
     - the derivative's placement and global route (runs r21 and r25;
       the configuration block stands between x = 160 and 232 um, and the
       route ends with no track over), the cover's budgets in its own
       sign-off and in flat timing (runs r25 and r26)
   * - D2
     - A goal on the die's area alone (57,000 to 57,160 um2 in the grade)
       accepts both the grade's 337.872 x 168.936 um and the slot's
       292.6 x 195.1 um, so a build that kept the 2:1 derivation would sign
       off 45 um wider than the slot.
     - serious
     - The derivative's limits hold the die's width (292.3 to 292.6 um),
       height (194.9 to 195.1 um) and area (57,030 to 57,090 um2). The
       cover's outline joins its limits once the derivative's floorplan is
       frozen.
     - the goals of the top's sign-off, and the slot check of
       ``make checks-3x2`` with its fault entry ``die_off_slot``, which puts
       the grade's die in the derivative's place (runs r24 and r26)

Register file clock gating (release 2.1)
----------------------------------------

The plan of release 2.1 was reviewed in one more round, in which blocks
were worked cycle by cycle through S0 to S2. The plan was corrected for
each finding, and the corrected plan is the section "Release 2.1: register
file clock gating" of *Sutri-PFU specification*. A block that skips rows between
two blocks at the same word, a cover block right after it, the 16-lane
cadence, a core reset in mid-traffic and shift mode with the gates open
were also worked through, and the per-row forward rule gave the correct
count in every case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A row test of its own in S0, from the edge values at each row's two
       ends, takes 24 signed sums of 37 bits, about 890 cells. The bank's
       frozen 92.88 x 60.48 um outline at 54% (+-2) has room for about 800.
     - serious
     - The row enable is the OR of the row's existing lane tests. If the S1
       path cannot take it, the lane tests move into S0 and the covered bits
       are registered into S1.
     - the bank's synthesis (run r28), its routed utilization and cell
       count against release 2.0's, and the S1 and clock gate enable paths
       in ``runs/timing_excerpts_2_1.rst``
   * - G2
     - Row ends taken at pixel corners miss a covered sample. For the fan
       (7.5, 0), (7.5, 20), (40, 20), bank 1's lane 7 samples
       (7.875, 0.375), which is inside the fan, but both ends of its row are
       negative, so the row is skipped and the count is never incremented.
     - minor
     - The rule is exact, from the lane tests at the bank's own sample. A
       row is used when at least one of its lanes passes.
     - the bench run ``test=rows`` (thin fans along each row's first and
       last lane in every bank) and the access check ``make check-gating``
   * - G3
     - For the fan (0, 32), (64, 0), (64, 32), blocks 0 to 6 cover no
       sample, so the first macro write comes 7 cycles late. A latency
       measured at the write enables gives 18 cycles against 15.
     - minor
     - Latency counts to the first block passing S2 in every bank, and the
       specification says so.
     - the latency check, which now counts to the first block leaving S2 in
       every bank, with this fan among its trials
   * - G4
     - With a conservative rule, a mutant that ties a row enable or a macro
       gate's enable to one keeps every count and pixel right and survives.
     - minor
     - The specification gives the exact rule, and added tests count each
       block's row accesses and gated clock pulses against the reference
       model.
     - the access check (``tests/gating/access_tb.sv``, every block's row
       accesses and gated clock pulses against the specification's rule)
       and the targeted mutants ``make check-gating-mutants``

Our own review of the revision, while it was built and tested, found these:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G5
     - With the forward compare reduced to the macro's write and the word,
       at 16 lanes a lower half takes the upper half's rows of the block
       ahead from the forward register, which that block wrote on another
       half. ``test=forward`` of the released bench failed at 16 lanes.
     - serious
     - The compare keeps the block's half, as release 1.3's did, and drops
       only the row's own use, which is redundant at 32 lanes.
     - the released bench at 16 lanes, ``test=rows`` at 16 lanes, the
       targeted mutant ``gating_half_ignored`` and the model's variant 9
       (run r29)
   * - G6
     - Loading every row of the forward register on any write of the block
       keeps every count right, so the per-row load does not protect the
       data as its first comment said. The compare's write term does.
     - minor
     - None needed: the per-row load saves the register's clock, and the
       comment says what keeps a skipped row from being forwarded.
     - the model's broken variants (run r29), and the access check's count
       of the forward gates' pulses (mutant ``gating_forward_every_write``)
   * - G7
     - The plan's estimate of 40% skipped row accesses in the stencil
       burst is low: bank 0 used 10,171 of 21,900 row slots there, so
       53.6% were skipped.
     - minor
     - None needed: the bank's power goal is met with more room than
       planned.
     - run r31
