Sutri-PFU integration notes
===========================

Sutri-PFU is delivered as one hard block, the top ``sutri_pfu`` with its four
bank partitions and its cover partition assembled inside it. The outline is
2:1 with the long side east to west, about 376 x 188 um. That size is the
plan's first estimate and is fixed at RTL freeze from the routed areas of the
first full pass. Ports, registers and their behaviour are defined in
*Sutri-PFU interface*.

Hand-off
--------

``make handoff`` writes the files below into ``build/handoff/``, one folder
for each level and one for the flat timing. They are taken from the build as
``flow/handoff.txt`` lists them, and the target stops if a listed file is
missing or empty, or if the folder holds a file that the list does not name.
In the table, ``<corner>`` is SS, TT or FF, ``<mode>`` is ``func`` or
``shift``, and ``<partition>`` is ``sutri_bank`` or ``sutri_cover``.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - File
     - Contents
     - Made by
   * - ``sutri_pfu/sutri_pfu.lef``
     - abstract of the unit, with the signal pins on their routed layers and
       places, VDD and VSS as pins on the M8 and M9 straps, and obstructions
       on M1 to M7
     - ``flow/lib/views.tcl``
   * - ``sutri_pfu/sutri_pfu_<corner>.lib``
     - timing model of the unit, with the partitions' models of the same
       corner inside
     - ``flow/lib/views.tcl``
   * - ``sutri_pfu/sutri_pfu.v``
     - netlist of the top after the last ECO, the partitions as cells
     - ``flow/lib/final.tcl``
   * - ``sutri_pfu/sutri_pfu.spef``
     - extracted parasitics of the top
     - ``flow/lib/final.tcl``
   * - ``sutri_pfu/sutri_pfu.def``
     - routed layout of the top
     - ``flow/lib/final.tcl``
   * - ``sutri_pfu/sutri_pfu.gds``
     - the assembled unit, partitions merged in
     - ``flow/lib/gds.py``
   * - ``sutri_pfu/sutri_pfu_<mode>_<corner>.sdc``
     - constraints of the unit's ports
     - ``flow/lib/handoff_sdc.tcl``
   * - ``<partition>/<partition>.lef``
     - abstract of the partition
     - ``flow/lib/views.tcl``
   * - ``<partition>/<partition>_<corner>.lib``
     - timing model of the partition
     - ``flow/lib/views.tcl``
   * - ``<partition>/<partition>.v``, ``.spef``, ``.gds``
     - netlist, extracted parasitics and layout of the partition
     - ``flow/lib/final.tcl``, ``flow/lib/gds.py``
   * - ``<partition>/<partition>_<mode>_<corner>.sdc``
     - port budgets of the partition
     - ``flow/lib/handoff_sdc.tcl``
   * - ``flat/<mode>_SS.rpt``, ``flat/<mode>_FF.rpt``
     - flat timing across the levels with extracted parasitics, every
       boundary path listed
     - ``scripts/flat_timing.tcl``
   * - ``flat/summary.txt``
     - worst setup and hold of each flat run
     - ``scripts/flat_timing.tcl``

The timing models were written without the input driver of our constraints,
because a model counts that driver into every arc. The chip's own drivers
and loads apply.

The SRAM macros come with a typical-only Liberty view. Sign-off derates it by
10%, and any timing or power figure that passes through a macro is an
estimate.

The chip must read the SDC of the mode and corner that it times, for
example ``sutri_pfu_func_SS.sdc`` with the SS models for setup and
``sutri_pfu_func_FF.sdc`` with the FF models for hold. Each file stands alone
and sources nothing. Its port delays count from the clock's edge at our clock
pin and already hold our own clock latency at that corner, taken at the
register nearest our registers' mean arrival, which the file names. Input
delays hold the late arrival in ``-max`` and the early one in ``-min``.
Output delays have the early arrival taken off ``-max`` and the late one off
``-min``. The budgets of section "Port budgets" are therefore measured from
the time our registers are clocked, and the chip's registers on these links
should be clocked at that time too. Every delay carries
``-network_latency_included``, so that a tool which keeps the clocks ideal
with ``set_clock_latency`` does not add our latency again. With propagated
clocks the option changes nothing. The partitions' files are written the
same way, from each partition's own clock pin and registers.

``make handoff`` times the unit under each of these files and under our
sign-off constraints, and stops if a port's slack differs by more than 1 ps
with the credit for shared clock paths left out, or if any port gains slack.
With that credit, outputs get less slack from these files than at sign-off,
because sign-off credits the clock path that a launching register shares
with the reference register, and a register of the chip shares none of it.

Pins
----

==================================  ====================================
Edge                                Ports
==================================  ====================================
west                                fan link, compositor bus in
east                                pixel link, compositor bus out
north                               AXI4-Lite, clocks, resets, scan
==================================  ====================================

The compositor bus is split in two halves of 272 bits. Bits 0 to 271
(``cmp_in_data[271:0]``) pass through the north strip. Bits 272 to 543
(``cmp_in_data[511:272]`` and ``cmp_in_side[31:0]``) pass through the south
strip. Each half's pins spread over about 40 um of the west and east edges
beside its strip.

Clocks and resets
-----------------

``cfg_clk`` must be ``clk`` divided by two in the chip's clock controller,
with its rising edges aligned to rising edges of ``clk``. The two clocks are
timed together and the unit has no synchronizer between them, so they must
not drift apart. Our constraints take the two pins as aligned. Any skew that
the chip's clock tree adds between them must be given to us to add to the
constraints. In shift both clocks run at 10 ns.

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are asynchronous and
active low. Each passes a two-stage synchronizer on its clock, and
everything behind the synchronizers resets synchronously. The clocks must
therefore run while a reset is asserted. A reset reaches the partitions
about five edges after the pin falls (two or three in the synchronizer, one
at the top's register and one at the partition's input), so each reset must
be held for at least 8 rising edges of its clock. Either reset may be
asserted alone. After a core reset the banks clear their counts before
``fan_ready`` rises.

Compositor bus
--------------

``cmp_out_data`` and ``cmp_out_side`` carry ``cmp_in_data`` and
``cmp_in_side`` exactly three ``clk`` cycles later. The display team's count
of three register stages is kept. The pipe has no reset, no clock gate and no
stall, so its traffic passes through both resets.

Port budgets
------------

Every top port is registered inside the unit. The logic outside may use the
following part of the cycle, measured from the clock pin, on inputs and on
outputs alike.

==================  ==================================  ===========  ==========
Interface           Ports                               Clock        Delay
==================  ==================================  ===========  ==========
fan link            ``fan_*``                           ``clk``      400 ps
pixel link          ``pix_*``                           ``clk``      450 ps
compositor bus      ``cmp_*``                           ``clk``      350 ps
AXI4-Lite           ``s_axi_*``                         ``cfg_clk``  1.0 ns
==================  ==================================  ===========  ==========

Hold is checked with zero external delay. The ports are timed with a
``BUFx4_ASAP7_75t_R`` driver on inputs and a 10 fF load on outputs.

Power grid
----------

The unit's grid is M8 and M9 over the whole die, and the chip's grid connects
to our M9 stripes. Our signals use M1 to M7 and our grid fills M8 and M9,
so no signal of the chip can cross the block. Our static IR-drop limit is 3% per rail, shared as 1%
in each partition and 2% at the top, measured from the M9 stripes. Drop in
the chip's grid above M9 is outside that limit.

Scan
----

The unit has 52 scan chains on ``scan_in[51:0]`` and ``scan_out[51:0]``, each
kept to one level and one clock domain and at most 400 flops long. The chain
map is in *Sutri-PFU interface*, section "Scan". ``scan_en`` at 1 selects
shift. ``test_mode`` at 1 holds every clock gate open, and it must be 1
throughout shift. Shift runs at 100 MHz on both clocks. The scan flops have
only an inverting output, so a chain inverts the bits shifted through an odd
number of flops.

Software rules
--------------

Fan coordinates are unsigned 12.4 pixels, from 0 to 4095.9375. A path that
reaches outside the canvas must be clipped to the canvas as a path before it
is fanned. Clamping single vertices changes the winding of samples inside the
canvas. A path that spans several tiles is sent once for each tile, each time
with its ``end`` fan, and each sending is a separate pass.

Paint slots are changed through their staging registers. Software writes the
staging registers of a slot and then writes ``COMMIT`` with the slot number,
which copies the whole slot at once. A pass sees a slot entirely before or
entirely after a commit.

Software counts the passes it sends from core reset, empty paths included.
A new commit to a slot may be made once ``PASS_STARTED`` has reached the
number of the last pass that uses the slot's current contents (compared
modulo 2^32). The tag in ``STATUS.last_started`` is not enough, because the
sendings of one path for several tiles share its tag. ``PASS_DONE`` tells when
the pixels of a pass have all left.
