r18: the metal-only change on the spared base
=============================================

Release 1.3's register change (*Sutri-PFU interface*, section "Registers")
was made on the routed top of run r17 by ``make in-1100 DO=metal`` in the
working build, with the stage of ``flow/metal/``. The run that this record
describes is that of commit ``2a18d43``; release run r19 made the same
change again in a fresh clone.

Changed pins and their fixes
----------------------------

Simulated on 32 rounds of 65,536 random patterns against the patched
synthesis, two register inputs changed:

::

   changed u_config.s_axi_bresp[1]$_SDFFE_PP0P_/D on 10 of 32 x 65536 random patterns
   changed u_config.s_axi_rdata[2]$_SDFF_PP0_/D on 133 of 32 x 65536 random patterns

The ``bresp`` change needs a write handshake at address 0x020 with
``wstrb[0]`` at 0, about one pattern in 65,536, so the release 1.1 ECO's
single round of patterns would have missed it. The search runs 32 rounds
and one more made of each changed pattern with one leaf flipped; without
that round it took one-spare fixes for ``rdata[2]`` that ignored the queue's
count.

::

   fix u_config.s_axi_bresp[1]$_SDFFE_PP0P_/D enters at _29522_/A3: spare_008_inv0:INVx1_ASAP7_75t_L(A=_06276_)
   spare spare_008_inv0 INVx1_ASAP7_75t_L 12.4 um from _29522_
   fix u_config.s_axi_rdata[2]$_SDFF_PP0_/D enters at _30276_/B: spare_015_ao22:AO22x1_ASAP7_75t_L(A1=_17020_, A2=_17092_, B1=_17092_, B2=spare_037_buf:buf(_04764_))
   spare spare_015_ao22 AO22x1_ASAP7_75t_L 7.7 um from _30276_
   spare spare_037_buf BUFx2_ASAP7_75t_L 1.6 um from the driver of _04764_
   spares used AO22x1_ASAP7_75t_L 1, BUFx2_ASAP7_75t_L 1, INVx1_ASAP7_75t_L 1
   verified 12543 pins (9760 register inputs, 875 outputs) on 33 x 65536 patterns

For ``bresp[1]`` the inverter turns the COMMIT term of the error decode
(``_06276_``, the AND of the COMMIT address, ``wstrb[0]`` and the write
handshake) into the input of the AO32 gate in front of the register. For
``rdata[2]`` the AO22 gate adds the full queue to the read decode of
``STATUS``. ``_04764_`` is the output of ``u_fan_queue.occupancy[6]`` in the
west band, about 276 um from the AO22, so a spare buffer beside the flop
drives the new wire and the flop's own paths keep their load. Three spares
of three clusters were used: ``spare_008`` and ``spare_015`` stand among the
configuration registers and ``spare_037`` at the fan link control.

Nets and masks
--------------

The patch touches 11 nets: the 3 spares' outputs, the 3 tie nets that lose
pins, 3 nets that gain a spare input, ``_06274_``, which loses the AO32
input, and ``_17092_``, which loses the OA211 input and feeds the AO22. The
bound set from the patch before sign-off was 13 (3 spare outputs, 3 tie
nets, 5 spare inputs on existing nets and 2 moved cell inputs); 11 were
rerouted. No cell was added, removed, moved or resized, and the fill stayed.

The first route kept the change to M2 and M3 and failed its own check:

::

   FAIL wire changes: layers above M3 changed: V3 M4 V4 M5

``_06274_`` and ``_17092_`` are routed partly on M4 and M5 in the base, and
the router took their branches to the moved pins out there, rerouting the
rest of each net below. The search was then told to prefer fixes that
touch no net wired above M3. It found none among the fixes of one and two
spares for ``bresp[1]``, and none within its 600 s for ``rdata[2]``: 20,698
of the base's 44,031 nets have wiring above M3. The route therefore runs on
M2 to M5, and the check then passed:

::

   layer  changed   removed    added
   M1     yes             8       11
   V1     yes             8       11
   M2     yes            23       38
   V2     yes             6       13
   M3     yes            19       46
   V3     yes             3       14
   M4     yes             9       78
   V4     yes             2       35
   M5     yes             3       54
   V5     no              0        0
   M6     no              0        0
   ...
   wire changes: only listed nets changed, on M1 V1 M2 V2 M3 V3 M4 V4 M5 at most; other sections unchanged
   router violations: 0 on the listed nets, 0 among held wires and blockages

Nine masks change: M1 to M5 and V1 to V4. M1 and V1 change at the spares'
and the moved pins' vias, M2 and M3 with the new branches, and V3 to M5
where the two nets' old branches came out and where the router took the
long wire up to M4 and M5. M6 to M9 and V5 to V8 are as in the base.

Timing
------

The patch step timed the pins it touches on placement estimates before and
after the edits, and the final step again on extracted wires of the routed
change (``build/1100/metal/reports/``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup SS, before / after (estimated)
     - Setup SS, extracted
     - Hold FF, before / after (estimated)
     - Hold FF, extracted
   * - ``_29522_/A3`` (``bresp[1]`` entry)
     - +455.7 / +378.8
     - +359.3
     - +55.5 / +63.9
     - +72.2
   * - ``_30276_/B`` (``rdata[2]`` entry)
     - +146.8 / +94.9
     - +95.5
     - +54.6 / +65.2
     - +50.5
   * - ``u_fan_queue.occupancy[6]`` output
     - +357.8 / +254.4
     - +376.8
     - +20.7 / +23.4
     - +23.4

The ``rdata[2]`` path starts on ``clk`` at the queue and ends on
``cfg_clk`` at the read data register, inside the 909 ps between aligned
edges. No delay cell was needed for hold. The top's worst setup (+31.9 ps)
and hold (+9.7 ps) in the flow's own final timing are those of the base,
elsewhere in the top.

Sign-off
--------

A first ``--only frozen,goals`` run of ``signoff/sutri_pfu_1100_metal.toml``
in the working build:

::

   PASS  frozen       14 of 14 items passed, 224 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

The whole sign-off of the change is run r19's. Not checked here: the
equivalence proof (release r19 runs it), and a second change on the same
base, which the next metal change would be.

Run r20 changed the fix for ``rdata[2]``: the long wire is repeated by a
``BUFx6f`` spare in the north strip, so the change uses 4 spares and
reroutes 13 nets against a bound of 15.
