Sutri-PFU verification
======================

Sutri-PFU is checked at three levels of abstraction. The ordering protocol
of the bank pipeline and the pass flow was model-checked before the bank RTL
existed. The RTL of the whole unit is run against a reference model by one
self-checking testbench at the top, which also tests the partitions where
they stand. The built layouts and netlists are then judged by the sign-off
command, and a few scripts of our own cover what that command does not
measure.

Testbench
---------

``tb/sutri_tb.sv`` drives the fan link, the pixel link and AXI4-Lite of
``sutri_pfu`` and checks everything it sees against the reference model in
``model/sutri_model_pkg.sv``. The model computes the counts of every sample
from the fans taken on the link, so each beat is checked for its position,
mask and premultiplied pixels, in order. Monitors that run in every test
check the outcome of both resets as *Sutri-PFU interface*, section "Resets",
states it, that no control output is unknown once the unit is out of reset,
and that the compositor bus leaves exactly three cycles after it enters.
A test is chosen with ``+test=`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - a stencil burst of 320 fans (220 at 16 lanes) kept queued, whose
       accepted fans give ``FIGURE stencil_blocks_per_kcycle``, then its
       cover pass, six ordinary paths and a cover section of twelve
       full-tile gradient paths, which gives ``FIGURE
       cover_beats_per_kcycle``. Its activity gives the power.
   * - ``test=random``, seeds 1 and 2
     - random paths, paints, gaps on the fan link and ``pix_ready`` stalls,
       with slot commits and register reads between rounds
   * - ``test=shared_edge``
     - quads split along edges through each bank's samples, in both fill
       rules and both vertex orders, and vertices at 0 and 4095.9375
   * - ``test=forward``
     - fans on one block again and again, then at distances 2 and 3, which
       exercise the forward register between stencil and cover blocks
   * - ``test=backpressure``
     - back-to-back passes with long ``pix_ready`` stalls at pass boundaries,
       each path on its own tile and paint slot
   * - ``test=commit``
     - staging and commit against queued and running passes, and the whole
       register map with its error responses
   * - ``test=core_reset``
     - a core reset with fans, blocks and beats in flight, AXI4-Lite traffic
       through it, and a fan offered in the first cycle of ``fan_ready``
   * - ``test=cfg_reset``
     - configuration resets in mid-traffic, a lost write response, and a
       request in the first cycle after the reset ends
   * - ``test=empty_path``
     - paths that walk no block, alone and between others, a path sent for
       two tiles, and slot release by ``PASS_STARTED``
   * - ``test=gradient``
     - gradients that clamp at both ends, and colour corners

``tests/run_bench.sh`` runs all eleven with Verilator (the sign-off command
uses it too) or with the simulator, and ``tests/run_lanes16.sh`` runs them
again on a copy of the RTL with ``BANK_LANES`` at 16. Both pass on the
current RTL.

=====  =====  =============================  ==========================  ===============
Lanes  Runs   ``stencil_blocks_per_kcycle``  ``cover_beats_per_kcycle``  Workload cycles
=====  =====  =============================  ==========================  ===============
32     11/11  1000                           844                         16,944
16     11/11  500                            705                         22,642
=====  =====  =============================  ==========================  ===============

At 16 lanes the stencil figure scales to 1000 at 32 lanes, against the
specification's 950. The bench requires 90% of 1000 blocks per kcycle at 32
lanes and of 500 at 16. Its floor for the cover section is the rate of a
pass of 512 beats that starts only after its path's 128 blocks have been
walked, with no overlap between the two: 800 beats per kcycle at 32 lanes
and 666 at 16. The first version of that floor was 800 at both lane counts,
and the 16-lane run failed on it at 705.

Model checks
------------

The bank pipeline, at both lane counts, and the message flow from the walker
to the pixel link were checked with Rumur before the bank RTL was written.
*Model checking of the ordering protocol* gives the models, their checks,
the runs and what was found. ``make model`` runs them outside CI, in about
six minutes with release 2.1's model of the row enables. Each counterexample became a bench run: the half compare at 16
lanes is covered by ``test=forward`` in the 16-lane run, and the paint switch
at the pass start by ``test=backpressure``.

Own checks
----------

``scripts/checks.mk`` holds our own checks, which the root Makefile includes.
``make checks`` runs them all, and each has a target of its own. A check that
cannot read its input (a missing netlist, database or report, a report
without its section, or a simulation that does not finish) fails like a miss.
Logs are kept in ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 20 30

   * - Target
     - Reads
     - Limit
     - Current build
   * - ``check-utilization``
     - each partition's ``final.odb``, fill left out
     - bank 54%, cover 58%, within 2 points
     - bank 52.1%, cover 58.9%
   * - ``check-channels``
     - the top's ``final.odb``, or ``detail.odb`` before it is routed
     - 12 um
     - all six channels 11.976 um
   * - ``check-pins``
     - the top's ``final.def``
     - every pin on the edge that the plan gives its interface
     - all pins, as the integration notes' table (run after r11 on its
       layout)
   * - ``check-vt``
     - the three ``final.v`` netlists
     - 35% SLVT at every level and over all
     - bank 15.5%, cover 2.3%, top 9.1%, all levels 10.1%
   * - ``check-ir``
     - each level's ``report.json`` in ``build/signoff/``
     - 3% per rail, partition plus top
     - bank plus top 2.73% (VDD) and 2.51% (VSS), cover plus top 2.25%
       and 2.22%
   * - ``check-pipe``
     - the top's RTL and its ``final.v``
     - exactly three cycles
     - RTL and routed netlists pass
   * - ``check-latency``
     - the top's RTL at 32 and 16 lanes
     - 15 cycles
     - 11 cycles, 12 at 16 lanes
   * - ``check-scan``
     - each level's ``final.v``, the top with the partitions' netlists
     - 400 flops a chain
     - all 52 chains shift, longest 388 flops
   * - ``check-reset``
     - the top's RTL, the RTL with the partitions' ``final.v``, the top's
       ``final.v``
     - no unknown control output
     - all three pass

The figures are from ``make checks`` in the release run r11, whose build
gave SIGNOFF PASS at every level. ``check-pins`` was added after that run
and was run on its layout alone. The summed drop takes each partition's own
run and
the top's, which counts every partition at its own run's power.

Utilization
~~~~~~~~~~~

``scripts/check_utilization.tcl`` runs in the layout tool on the partition's
routed database and adds up the cells, taps included, and the macros, and
divides by the core. Fill and decap cells are left out. The bank comes to
52.1% (1,633.7 um2 of cells and 1,123.6 um2 of macros in a 5,290.8 um2
core), the same figure as the sign-off placement check. The cover's first
outline came to 54.6% (4,020.8 um2 in 7,367.9 um2), under the 56% floor,
and the check failed on it. Its core was then cut to 84.24 um high
(*Partition budgets*, section "Outlines"), and it now comes to 58.9% (4,032.8 um2 in
6,841.6 um2).

Channels
~~~~~~~~

``scripts/check_channels.tcl`` finds the four banks and the cover by their
masters and measures the gap between every two of them that face each other
with no third between them. It requires exactly six such channels: two
between the bank columns, two between the bank rows and two from the eastern
banks to the cover. Each must be at most 12 um. All six are 11.976 um, as
*Sutri-PFU top floorplan*, section "Track alignment", derives.

Pins
~~~~

``scripts/pin_table.py`` reads the top's final DEF and prints the pin table
of *Sutri-PFU integration notes*. It fails on a pin that belongs to no
interface, stands off the die edge, or stands on another edge than the plan
gives its interface: the fan link and the compositor inputs on the west,
the pixel link and the compositor outputs on the east, and AXI4-Lite,
clocks, resets and scan on the north.

Vt mix
~~~~~~

``scripts/check_targets.py vt`` counts the logic cells of each final netlist
(fill, taps and decaps left out) and those of them that are SLVT. Over all
levels, each partition counts once for every instance of it in the top's
netlist, so the bank counts four times.

IR drop
~~~~~~~

``scripts/check_targets.py ir`` reads the drop of each supply net from the
``ir`` check of each level's sign-off report and adds each partition's drop
to the top's, rail by rail. The top's figure is its worst drop anywhere on
the die, which can only overstate the drop at the partition. A report that
is missing, is of another level, or has no drop figures fails the check.
In the release run r11 the bank gave 0.80% (VDD) and 0.60% (VSS), the
cover 0.32% and 0.31%, and the top 1.93% and 1.90%, so the worst sum is
2.73% on VDD, from the bank.

Layer pipe
~~~~~~~~~~

``tests/targets/layer_pipe_tb.sv`` drives a new random word onto
``cmp_in_data`` and ``cmp_in_side`` in every cycle and compares the output
with the input of exactly three cycles before, and with the inputs of two,
one and four cycles before, which it must not equal. ``rst_n`` is asserted
from cycle 20 to 60 and ``cfg_rst_n`` from 40 to 90, so the traffic passes
through both resets. The same bench runs on the RTL and on the top's final
netlist with the partitions' netlists.

Latency
~~~~~~~

``tests/targets/latency_tb.sv`` sends eleven random fans and the fan
(0, 32), (64, 0), (64, 32) of finding G3, each into an empty unit (banks
cleared, no bank writing for 20 cycles). The count runs from the clock edge
that takes the fan to the edge at which its first block leaves S2 in the
last bank, read from each bank's pipeline valid bits, and at 16 lanes when
its second half does. All four banks must pass S2 in the same cycle. Any
write of that block's word must come at the edge at which its half leaves
S2, which is how a late write still fails the check. At 32 lanes every fan
takes 11 cycles, as the specification's step count predicts, and at 16
lanes 12, on the RTL of every release. In release 2.1 the G3 fan's first
write comes 18 cycles after it is taken (25 at 16 lanes), because its
first seven blocks cover no sample.

Scan shift
~~~~~~~~~~

``tests/scan/run_scan.py`` first follows each chain through the netlist from
its ``scan_in`` bit, through buffers, inverters, scan flops and partition
instances, to its ``scan_out`` bit, which gives the chain's length and
whether it inverts. It fails on a fork, a loop, a chain that stops, or a scan
flop on no chain. It then simulates the netlist with the kit's cell models in
shift mode (``scan_en`` and ``test_mode`` at 1, 10 ns period, every other
input at 0) and shifts 640 random bits into every chain at once.
``tests/scan/scan_tb.sv`` finds, for each chain, the one delay and polarity
at which ``scan_out`` repeats ``scan_in`` over at least 128 bits, and the
script holds that to the structure and to 400 flops. The kit ships models for
its R cells only, so ``tests/scan/cell_models.py`` copies them under the L
and SL names into ``build/checks/cells/``.

==========  ======  =====================================  ======
Level       Chains  Flops per chain                        Result
==========  ======  =====================================  ======
bank        4       378, 378, 378, 377 (inverts)           pass
cover       12      388 (eleven chains), 378               pass
top         52      the above, 196 (17), 184, 222 (5),     pass
                    221 (inverts)
==========  ======  =====================================  ======

Every chain of an odd length inverts, since the scan flop has only QN and no
inverter was found on a chain.

Four-state reset
~~~~~~~~~~~~~~~~

``tests/reset/reset_tb.sv`` runs in four states from an unknown start, with
every input known. It holds both resets for 24 cycles, releases them, writes
and commits a paint slot, sends a fan that ends its path so that pixels
leave, then asserts the core reset alone during that pass and the
configuration reset alone while a write response waits. From the twelfth
``clk`` edge on, when both domains have acted on their resets, it checks at
every edge that ``fan_ready``, ``pix_valid``, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are 0 or 1, and so are the banks' ``cov_valid``, ``cov_pass_start``,
``cov_pass_end`` and ``cov_clearing`` and the cover's ``crd_return``,
``crd_next_free``, ``crd_pass_done`` and ``pix_valid``. It also fails when
no pixel beat was sent. Every register file clock pin (``rclk`` and ``wclk``
of the sixteen bank macros and the two queue macros) must be 0 or 1 while
``clk`` is high, from edge 13 on, which in release 2.1 checks the gates'
outputs. The netlists name the macros as escaped identifiers of their
level, which the bench reaches through ``BANK_NETLIST`` and ``TOP_NETLIST``
defines in the netlist file lists. On the RTL, on the RTL with the
partitions' final netlists and on the top's final netlist with them, 506
edges pass with 40 beats sent.

Seen to fail
~~~~~~~~~~~~

Every own check is rerun on a bad input. The configurations of the levels
list all but one of them as fault entries, which plant the bad input in a
throw-away copy of the project and its build. An entry passes when the check
passes on the clean copy, and fails on the planted one with the text that
the entry names. Every whole sign-off run ends with them, and ``signoff run
signoff/LEVEL.toml --only faults`` runs them alone: at ``-j 4`` the bank's
four took 27 s, the cover's two 15 s and the top's five 31 s (run r12). For
the simulated checks the entry also prints the first message of the
simulation's log. The summed IR drop has a make target instead, because it
reads the sign-off report of every level, and a level's report is written
only when its whole run ends. ``make check-ir-faults`` passes when the check
passes on the reports as they are and fails on each bad copy.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Check
     - Rerun by
     - Bad input
     - Prints
   * - utilization
     - ``bank_placed_utilization`` (bank), ``cover_placed_utilization``
       (cover)
     - the partition's placed database in place of its final one
     - ``utilization sutri_bank: 50.20% is outside 52.0 to 56.0%``, and
       53.94% against 56.0 to 60.0% for the cover
   * - channels
     - ``moved_bank`` (top)
     - the routed top with ``u_bank1`` moved 1 um east
     - ``FAIL channel u_bank0 to u_bank1 is 12.976 um, over 12.0 um``
   * - pins
     - ``pin_off_edge`` (top)
     - the top's final DEF with ``fan_valid`` moved to the east edge
     - ``fan_valid is on the east edge, planned on the west``
   * - Vt mix
     - ``bank_all_slvt`` (bank)
     - the bank's netlist with every LVT cell renamed to its SLVT twin
     - ``FAIL sutri_bank: SLVT share 100.0% over 35%``, and 44.2% over all
       levels
   * - summed IR drop
     - ``make check-ir-faults``
     - copies of the bank's report with its VDD drop raised to 1.5% and with
       its ``ir`` check ended in an error, and no top report
     - ``FAIL sutri_bank + sutri_pfu VDD: 3.426% over 3.0%``, ``the ir check
       gave no drop`` and ``the top's drop is not known``
   * - layer pipe
     - ``layer_pipe_two_stages`` (top)
     - the RTL with the bus taken from the second stage
     - ``cycle 3: out is not in of three cycles before``
   * - latency
     - ``late_bank_writes`` (top)
     - the RTL with every write of the count macros five cycles late
     - ``trial 0: first block written in every bank 16 cycles after the fan
       was accepted``
   * - scan shift
     - ``bank_scan_cut``, ``bank_scan_enable_tied`` (bank)
     - the bank's netlist with one flop's ``SI`` tied to 0, and with its
       ``SE`` tied to 0
     - ``chain 2 stops after 300 flops without reaching scan_out[2]``, and
       with the structure intact, ``chain 2 shows no shift at scan_out[2]``
   * - reset
     - ``queue_count_unreset`` (top)
     - the RTL without the reset of the fan queue's occupancy count
     - ``unknown control: fan_ready x`` from the 158th edge, after the
       power-up reset
   * - hand-off constraints
     - ``handoff_lost_hold_delay`` (cover)
     - the cover's hand-off constraints for ``func`` at SS without the hold
       delay of the coverage inputs
     - ``FAIL hold in: the two sets time different ports``

The following were seen to fail once by hand and are not rerun:

* the utilization and channel checks on a database that does not exist, and
  the channel check on a top without ``u_bank3``
* the layer pipe and reset checks on netlists, whose runs use the same
  testbenches as the RTL runs with other file lists
* the latency check at 16 lanes, since the planted fault stops the check at
  its 32-lane run
* the bench's cover-section floor, which failed once at 16 lanes with the
  floor raised by 40 beats per kcycle (705 beats per kcycle, want at least
  706)

Mutants and coverage
--------------------

The sign-off command draws mutants at each level and reruns the bench on
them, and it measures line and branch coverage of all runs together. Both
pass at every level. The survivors of the last runs are these:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Survivor
     - Why no output shows it
   * - ``sutri_clock_gate``: ``~rst_n`` stuck at 0, stuck at 1 or inverted,
       in the gates of the bank's S1 edge sums and coverage bits and of the
       cover's paint copies
     - the registers behind these gates hold data without a reset, and a
       valid bit with its own reset says when they are read, so opening or
       not opening them in reset changes only power
   * - bank ``s1_valid`` stuck at 1 in the S1 forward compare
     - a hit on an empty S1 slot only turns off a macro read whose data
       nothing uses
   * - cover ``first[3]``, ``first[4]`` stuck at 1 in the paint copy enable
     - each paint stage then reloads its copy on every row from the stage
       before, which holds the same pass's paint, so only power changes
   * - edge setup ``s2_area < 0`` read as ``s2_area < 1``
     - a triangle of zero area walks no block, so whether its vertices are
       swapped never shows
   * - a cover lane's colour sum, bit 17 stuck at 0
     - ``color0 * (255 - f) + color1 * f`` is at most 65,025, so the bit is
       never 1
   * - bank lane 18's row index as ``lane / 9``
     - 18 / 9 and 18 / 8 are both 2
   * - bank ``~s0_cover`` stuck at 1 in the S1 edge-sum gate
     - the sums are then also loaded for cover blocks, which never read them
   * - cover sequencer ``block_valid`` without its reset
     - ``test=core_reset`` now asserts the reset while the cover holds
       blocks with rows waiting behind ``pix_ready`` and checks that only
       the model's beats leave afterwards, and the mutant still passes: in
       the second cycle of any reset the rest of the cover is already clear,
       so the register's own next-state logic empties it. It differs only
       under a one-edge reset, which the interface rules out (at least 8
       edges), and a one-edge reset run shows it (``PASS_DONE`` reads 1)

Release 1.1
-----------

The bench of release 1.1 is the 1.0 bench with ``eco/bench.patch``, which
the build applies to a copy. The reference model counts the cycles with
``fan_valid`` 1 and ``fan_ready`` 0, starting at the edge where the counters
leave reset, and every run compares ``FAN_STALL_COUNT`` with it at its end.
The register map test takes 0x024 off the unlisted addresses and checks
that a write there answers SLVERR and changes nothing. It also reads
``COMMIT`` (0x020), which is write-only but must answer a read with OKAY
and 0. That read comes right after the read of ``ID``, so a read path that
kept the previous word would show as well. ``test=core_reset``
then holds the fan link back: with ``pix_ready`` low, 60 one-block paths
fill the fan queue. It reads the count twice while it counts, around a
write that must answer SLVERR, reads 0 during a core reset alone and in the
first cycle after it ends, and checks that the paint slots kept their
values. A second wait of 40 paths gives a last read before the test drains.
The 1.0 bench runs unchanged on the 1.0 RTL.

The sign-off command's function checks on the patched design passed: all
eleven runs, 27 of 30 mutants and 19 of 20 in control logic caught (both
mutants drawn in the new counter were caught), and coverage of 99.9% of the
lines and 99.0% of the branches. The survivors are the four of the table
above that the draw of that run picked. Two wrong RTL patches, one counting
accepted fans and one returning ``STALL_COUNT`` at 0x024, made every run
fail, for example with ``FAN_STALL_COUNT with the fan link held back reads
89, want 317``.

The coverage run of the patched bench at commit f574e7b with this patch,
which adds the read of ``COMMIT``, covers every line and all but one branch.
The same run with the patch as it stood at that commit gives the figures
before. The mutant draw is the same in both runs, and none of its mutants
falls on the ``COMMIT`` read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the ``COMMIT`` read
     - With it
   * - lines
     - 99.9% (702 of 703)
     - 100% (703 of 703)
   * - branches
     - 99.0% (206 of 208)
     - 99.5% (207 of 208)
   * - mutants caught, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

A patched RTL copy that reads 1 at 0x020 made ``test=commit`` fail with
``COMMIT (020) reads 00000001, want 00000000`` under both Verilator and the
simulator, while the other ten runs passed. A copy that answers the read
with SLVERR made it fail under the simulator with ``read 020 answered 10,
want 00``.

The 1.1 GHz grade
-----------------

The grade is built from the same patched RTL and bench as release 1.1, so
its function checks are 1.1's: CI runs the bench, mutants and coverage once,
on the ECO configuration. Each of the grade's sign-offs runs the patched
bench again on the RTL and on its own netlists, with the workload's clock at
0.909 ns (``+period_ns=0.909``) so that power comes from the grade's clock.
``make checks-1100`` runs the project's own checks on the grade's layouts
and the patched RTL; in the release run r16 every one passed. The own
checks' fault entries run in the 1.0 GHz configurations, because the
scripts are the same.

Release 1.3
-----------

The bench of release 1.3 is release 1.1's with ``eco/metal/bench.patch`` on
top. ``make in-1100 DO=metal-src`` applies the patches of ``eco/`` and then
those of ``eco/metal/`` to a copy in ``build/1100/metal/src/``. The
reference model is unchanged, because neither change depends on the fans.
The new checks went into ``test=commit``, ``test=core_reset`` and
``test=cfg_reset``, so the bench still has eleven runs. The file list in the
copy names its files from the project's root, so ``tests/run_bench.sh``
needs a list with ``rtl/``, ``tb/`` and ``model/`` pointed at the copy:

::

   sed -E "s#^(rtl|tb|model)/#$PWD/build/1100/metal/src/\1/#" tb/sutri_tb.f > LIST
   bash tests/run_bench.sh verilator LIST BUILD_FOLDER

A monitor checks every ``STATUS`` read of every run. Once ``fan_ready`` has
risen after a core reset, bit 2 must be the complement of ``fan_ready`` at
the edge that takes the read, and before that it must be 0. For four edges
after the core reset pin falls either value passes, because the reset acts
two to three edges later and the pin can reach the bench and the
synchronizer at different edges. Bits 31:24 and 7:3 must read 0, and the
counter check that ends every run wants bit 2 at 0 in the idle unit. The
monitor also counts the reads taken on an edge where the queue fills
(``fan_ready`` 1 before the edge and 0 after it) and on one where it drains.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What release 1.3 adds
   * - ``test=commit``
     - ``COMMIT`` writes without byte 0 (strobes 0000, 0010, 0100, 1000, 1110
       and 1010) to slots whose staging registers differ from their live
       ones, each followed by a slot write and a ``STATUS`` write with the
       same strobes. They must answer SLVERR, OKAY and SLVERR, and no live
       slot may change. With byte 0 (0001, 1001, 0111, 1111) every strobe
       pattern copies and answers OKAY, and writes to 0x021 to 0x023 copy
       nothing. Then the sweep against the pass start below.
   * - ``test=core_reset``
     - ``STATUS`` at 1 in bit 2 with the queue filled behind ``pix_ready`` at
       0. The queue is then let move a fan at a time (``pix_ready`` 1 in 8%
       of cycles) while ``STATUS`` is read back to back, until reads have been
       taken on an edge where it fills and on one where it drains. A core
       reset with the queue full follows, with ``STATUS`` at 0 during it, a
       ``COMMIT`` without byte 0 refused during it, and a ``COMMIT`` with
       byte 0 offered in the first cycle after it, beside release 1.1's read.
       ``STATUS`` shows clearing without a full queue, then a full queue once
       the link is held back again, then neither after the drain.
   * - ``test=cfg_reset``
     - a third configuration reset with the queue full. A ``STATUS`` read and a
       ``COMMIT`` without byte 0 are offered in the first cycle after it ends
       and must give bit 2 at 1 and SLVERR. A refused and an accepted
       ``COMMIT`` of a staged slot follow, while passes of that slot wait
       behind the stalled pixel link.

The sweep sends paths of one fan into an idle unit, where a pass starts a
fixed number of edges after its fan is taken. In each run the ``COMMIT`` of
the path's slot is taken one edge later than in the run before (the fan is
pushed on either ``clk`` phase, so the distance takes every value), and
``PASS_STARTED`` is read one ``cfg_clk`` edge after the ``COMMIT``. A read
counts a pass that started two or more edges before it, because the counter
trails the start by one edge and a read returns the value from before its
own edge. The reads therefore pin the start, 8 edges after the fan under
both simulators. A pass must paint with the slot from before the ``COMMIT``
exactly when it starts at or before the ``COMMIT``'s edge. The sweep fails
unless an OKAY ``COMMIT`` fell on the start's edge and on the edge before
it, and a refused one on the start's edge. It takes 10 to 12 runs and about
2,600 cycles.

The sign-off command's function checks, ``signoff run
signoff/sutri_pfu_1100_metal.toml --only lock,design,bench,mutants,coverage
-j 4``, passed on the patched copy. All eleven runs passed, and the figures
are those of release 1.1. The one mutant drawn in the changed logic (the
new ``write_ok`` term inverted) was caught, and the four survivors are in the
table of section "Mutants and coverage".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
   * - mutants caught, all and control logic
     - 27 of 30 (90%), 19 of 20 (95%)
     - 27 of 30 (90%), 19 of 20 (95%)
   * - lines
     - 100% (703 of 703)
     - 100% (703 of 703)
   * - branches
     - 99.52% (207 of 208)
     - 99.52% (207 of 208)

The bench passes under the simulator too (``tests/run_bench.sh sim`` with
the same list, through ``SIMULATE`` from the tool include). Seven wrong
copies of the RTL patch were each run under the simulator, and the first three of the table
under Verilator as well, with the same failing runs. The messages are the
simulator's.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Wrong RTL
     - Failing runs
     - First message
   * - ``COMMIT`` without byte 0 answered OKAY (the 1.1 response)
     - ``commit``, ``core_reset``, ``cfg_reset``
     - ``write 020 answered 00, want 10``
   * - bit 2 at 63 fans or more
     - ``core_reset``
     - ``STATUS 00343804 read with fan_ready 1: queue full bit should be 0``
   * - the paint handed to a pass starting in the cycle of a ``COMMIT``
       taken from the staging registers
     - ``commit``
     - ``COMMIT 8 edges after the end fan, whose pass starts at 8: the pass
       painted with the slot from after the COMMIT``
   * - bit 2 stuck at 0
     - ``core_reset``, ``cfg_reset``
     - ``STATUS 002f3200 read with fan_ready 0: queue full bit should be 1``
   * - bit 2 stuck at 1
     - all eleven
     - ``STATUS 00000005 read with fan_ready 1: queue full bit should be 0``
   * - bit 2 registered, one cycle late
     - ``core_reset``
     - ``STATUS 002f3300 read with fan_ready 0: queue full bit should be 1``
   * - ``COMMIT`` without byte 0 copying the slot
     - ``commit``, ``core_reset``, ``cfg_reset``
     - ``live slot 0 word 0 (200) reads 00000000, want 00000001``

The layout of release 1.3 adds two things that the own checks must follow.
The scan shift check traces each chain through the top's lock-up latches.
It fails a latch that is not clocked from the same clock gate or port as
the flop before it, one that is open right after that flop's edge (a latch
of the wrong phase, which a zero-delay shift alone would pass), and one that
is not preceded by a flop. A latch swapped to ``DHLx1``, one clocked from
the next flop's gate, one whose output drives nothing and one whose clock
is tied high each made it fail. The spare flops are in the chains like any
other, so the same check shifts through them. The metal change itself is
verified by its own stage against the patched synthesis on 33 rounds of
65,536 random patterns (runs r18 and r20), and by sign-off's equivalence
check on the changed top's netlist.

Release 2.1
-----------

Release 2.1's RTL change is ``eco/gating/rtl.patch`` and its bench change
``eco/gating/bench.patch``, which adds one run and changes no line of the
released bench. ``make in-lp DO=gating-src`` applies both after the patches
of ``eco/`` and ``eco/metal/`` to a copy in ``build/lp/gating/src/``. The
released eleven runs pass on the revision unchanged, with the added run,
on the RTL and on the synthesized and final netlists of the gated bank and
the new top at 32 lanes (sign-off's bench and gate-level runs), and on the
RTL at 16 lanes (``BENCH_EXTRA_RUNS=+test=rows bash tests/run_lanes16.sh
verilator build/lp/gating/src``).

The added run, ``test=rows``, checks through the ports, against the
reference model, the cases in which a row skipped by a stencil block could
leave a wrong count:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - How
   * - a block that skips rows between two blocks on the same word
     - the specification's X, Y, Z example in every bank, under both fill
       rules, after two fans on the next word have filled every row of the
       forward register with another word's counts
   * - a cover block right after a stencil block with skipped rows
     - Z ends its path, and a second set uses one row of one bank right
       before the cover block, with counts in the skipped rows
   * - thin fans along each row's first and last lane (finding G2)
     - single-sample fans on lanes 0 and 7 of every row in every bank,
       column slivers with one covered lane a row, and the fan
       (7.5, 0), (7.5, 20), (40, 20) and its mirror images
   * - the latency fan of finding G3
     - alone, and ahead of thin fans on its empty blocks, each with its
       cover pass
   * - a reset of each domain in mid-traffic, and a transfer in the first
       cycle after it
     - a core reset during row traffic and a 512-beat pass, with a fan
       taken in the first cycle of ``fan_ready``, and a configuration
       reset with a write in its first cycle
   * - a tile clear
     - a fan without an end leaves 1 in every count, then a path offered
       during a core reset adds and removes one on every sample of a tile

Each fan is checked with the model's stencil before it is sent, so a fan
that misses its case fails the run. The run fails on a bank that forwards a
row on any write of the block and on a row enable that drops a lane, at
both lane counts, and on a clear that skips a macro. It cannot see a row
enable or a gate enable tied to 1 (finding G4), since no port shows the
extra accesses.

Row accesses
~~~~~~~~~~~~

``tests/gating/access_tb.sv`` (``make check-gating``, at 32 and 16 lanes on
the simulator) sends the same kinds of cases, a random mix and a burst of
triangles over about 5 x 5 blocks. It watches every bank's broadcast inputs,
computes the covered lanes at the bank's own sample from the broadcast
coefficients, checks them against the reference model's stencil, and from
the specification's row rule expects, in every cycle, each macro's read and
write enables and ``rclk`` and ``wclk`` pulses, each forward row's clock,
the 128 clear writes after each core reset and the queue macros' pulses on
each push and pop. The run with seed 1 gave 81,923 reads and 86,038 writes
expected and seen at 32 lanes. ``make check-gating-mutants`` applies each of
the fifteen ``tests/faults/gating_*.patch`` to a copy of the gated RTL and
requires the check to fail (the bench's runs follow on a survivor), and all
fifteen are killed: a row's enable tied high, a lane dropped from a row's
OR (first and last lane), cover blocks treated as stencil blocks, the half
ignored at 16 lanes, a hit on any row or on any word, every forward row
loaded on each write, a forwarded row read as well, the read gate enabled
on write or open in every cycle, the queue's read gate shared, the write
gate open, the write gate not forced open in reset, and the clear writing
nothing.

Sign-off's own mutants left four survivors on the new logic, which add
reads, writes or clock pulses of unchanged counts that no port shows. The
access check kills each of them, as the targeted mutant named:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sign-off's survivor
     - Targeted mutant
   * - bank ``s1_row_covered`` stuck at 1 (rows 1 and 2)
     - ``gating_row_tied_high``
   * - top, ``~rst_n`` stuck at 1 in a bank read gate's open term
     - ``gating_read_gate_open``
   * - top, ``~s1_hit[m]`` stuck at 1 in a bank's read enable
     - ``gating_read_after_hit``

The other survivors of release 2.1's runs are of the kinds in the table
above (``~rst_n`` in a coverage bit gate, ``~s0_cover`` in the S1 edge-sum
gate, ``s2_area < 0`` and a cover lane's colour sum bit).

The burst skips 53% of its rows' accesses at 32 lanes, against the plan's
estimate of about 40%, and the scenario mix 64%.

Releases 1.4 and 2.2
--------------------

The ready gates of releases 1.4 and 2.2 are tested by
``eco/ready/bench.patch``, which adds a sweep to the end of the released
``core_reset`` and ``cfg_reset`` runs and changes no line of the bench, so
the run lists stay at eleven (1.4) and twelve (2.2). ``make in-1100
DO=ready-src`` and ``make in-lpr DO=ready-src`` apply it, with the RTL
and constraint patches, after each release's own patches.

* ``cfg_reset`` lets ``cfg_rst_n`` fall at 16 phases of the ``cfg_clk``
  period, at odd sixteenths of the ``clk`` period so never on an edge, and
  for each phase offers a write to a staging word and a read of ``ID`` at 8
  offsets, from 3 cycles before the pin falls to 4 after, with the pin low
  for 5 cycles (128 cases). Both requests must be answered OKAY, the read
  must return ``ID``, and a read-back of the word must give the written
  value if the write was taken after the reset and 0 if the reset cleared
  it.
* ``core_reset`` lets ``rst_n`` fall at 8 phases of ``clk`` and offers a
  one-fan path at 8 offsets (64 cases). A fan not taken by edge 2 must be
  taken once ``fan_ready`` rises after the reset, and ``FAN_COUNT`` must
  then read 1, or 0 if the fan was taken before the reset and lost with it.
* During both sweeps a monitor samples the pins at each rising edge and
  fails an AXI4-Lite handshake at ``cfg_clk`` edge m, or a fan handshake at
  ``clk`` edge m, when the pin was low at edge m-2, and an AXI4-Lite
  handshake without ``bvalid`` or ``rvalid`` in the next cycle.

Each sweep also fails unless the case of a request first offered between
edges 1 and 2 (AXI4-Lite) or between edges 2 and 3 (fan) came up in every
phase. On release 1.3's and 2.1's copies without the RTL patch both runs
fail in both simulators, with the first messages ``fan taken at clk edge 3
of a core reset, with the core in reset`` and ``AXI write taken at cfg_clk
edge 3 of a configuration reset, with the registers in reset``, and only
offset 1 fails in each phase. With the patch every run passes, on the RTL
at 32 lanes in both simulators and, for release 2.2's copy, at 16 lanes.
The two runs grow from 6,248 to about 17,200 cycles and from 2,884 to
about 8,300, and all runs together from 1.3 s to 1.6 s in Verilator.

``make check-test-inputs`` (``scripts/test_input_paths.tcl``) times the
paths from ``scan_en`` and ``test_mode`` on a routed top under the flow
constraints that its build read, with the flow's extraction. For each
capturing clock it fails when the setup check falls more than ten ``clk``
periods after the launch, when the hold check falls after the launching
edge, or when either slack is negative. On release 1.3's spared top with
the released constraints it fails on ``cfg_clk`` (capture 17,271 ps after
the launch), and with the patched ones it passes. It runs in
``checks-ready-1100`` and ``checks-lpr``.

The wire check of a metal change (``flow/metal/wire_changes.py``) accepts
a DEF whose groups list the same members in another order, which a
database read from DEF writes, and still fails on one with a member
dropped from a group.

What is not checked
-------------------

* A read response held back by ``s_axi_rready`` at 0 is never seen,
  because the bench's AXI4-Lite master keeps ``rready`` at 1. It is the one
  branch that coverage misses (the ``else`` of the ``rready`` test in
  ``sutri_config``).

* The latency is measured on the RTL only. The netlist's macro instances
  are not named as in the RTL, and the pipeline depth does not change in
  layout.
* The access check runs on the RTL only, with ``test_mode`` at 0, so the
  gates' test enable is checked only by the four-state reset run and by
  sign-off. The edge at which the post-reset clear starts is taken from the
  design, since the specification states only its end (``cov_clearing``).
* In ``test=rows`` the cases that need blocks back to back rest on fans
  sent with no gap into an idle cover. A probe outside the bench confirmed
  that the blocks meet (58 to 67 stencil blocks a bank used a row that the
  block just ahead skipped), but the run itself does not check it.
* The scan check proves shift only. Capture, and the ATPG patterns that
  would use it, are not simulated.
* Flat timing across the levels is a check of its own (``make
  flat-timing``), outside ``make checks``.
* A ``COMMIT`` on the edge of a pass start is pinned only in an idle unit,
  where the start follows the fan by a fixed number of edges. Under traffic
  the scoreboard accepts either slot version for a pass whose start is not
  known.
* ``STATUS`` reads on an edge where the fan queue fills or drains come from
  the one phase of ``test=core_reset`` that moves the queue a fan at a time,
  one to four of each in a run.
* The 16-lane bench (``tests/run_lanes16.sh``) copies the frozen RTL and
  bench, so release 1.3 is not run at 16 lanes.
* The reset sweeps' monitor of handshakes in reset runs only during the
  sweeps. The other tests drive the reset pins at rising edges, where the
  bench and the synchronizer can see the pin change one edge apart.
* A synchronizer that resolves late (a reset asserted from edge 3) cannot
  happen in the zero-delay simulations, so only the edge-2 case is run.
* Sign-off's comparison of the top's RTL and netlist is not a full proof:
  about 220 of some 17,300 compare points, the edge setup's wide outputs
  among them, rest on 20,000 random cycles (runs r11, r34 and r35).
