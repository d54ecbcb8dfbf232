r33: the ready gates of releases 1.4 and 2.2, in the working build
====================================================================

This run built the two changes in the working build, on a machine whose
build folder started empty, and found three faults of our own on the way.

Released builds
---------------

Before any change, ``make layouts`` in a clone of ``d6936b2`` and the
grade's, release 1.3's, release 2.0's and release 2.1's builds in the
working tree gave final DEF, netlist and SPEF digests equal to runs r14,
r20, r26 and r32 (the 1.0 top ``c495ae9b6ee8``, the grade's spared top
``ae95cc466ec1``, release 1.3's changed top ``e2e63e2df8b7``, release 2.1's
top ``15aa3b124449`` among them). After the flow read its constraints
from ``constraints_dir`` and the metal change's rules became macros,
``make layouts eco``, the grade's levels, release 1.3's change and
releases 2.0's and 2.1's levels, rebuilt on the final tree of this
session, gave the same final DEF, netlist and SPEF digests again,
release 1.1's ECO top (``c92bfe2b1910``) included.

The constraint in place
-----------------------

The first try changed the multicycle in ``constraints/sutri_pfu.sdc``
itself. Synthesis of the 1.0 top gave the same netlist (``6fbde6504a97``),
but its global placement came out differently, and the routes of the 1.0
and 1.1 GHz tops stopped at global route:

::

   north strip          2 tracks over on    2 gcell edges
   south strip          4 tracks over on    4 gcell edges
   Error: route.tcl, 112 global route: 6 tracks over capacity after repair

The released layouts therefore depend on the constraint's text, so the
change is a patch applied to a copy (``eco/ready/constraints.patch``), and
the released builds keep their file.

Release 1.4, the metal change
-----------------------------

The first edits put each ``AO22`` spare between the ready's last buffer
and the pin, and took the reset from the tree's net that arrived first at
SS, 239 um from the fan link's gate. Sign-off (``--only``
slack, electrical, frozen, equiv, placement) failed on both choices:

::

   fail slew/func/SS: 4 pins over; worst spare_034_ao22/A2 0.3496 ns (at most 0.2)
   fail port_buffers: 4 ports meet logic with no buffer or pad between:
        fan_ready, s_axi_arready, s_axi_awready, s_axi_wready

``flow/ready/gates.tcl`` now puts the gate in front of the port buffer and
takes the reset only from nets within 50 um of the gate. The nets nearer
the west edge arrive later (634.5 ps for ``net9703`` at 45.5 um, against
430.5 ps for the far one), and the flow's extraction still leaves the
fan_ready path 42.6 ps:

::

   ready: fan_ready      buffer rebuffer10674  gate spare_034_ao22  5.6 um away, reset net net9703 45.5 um from the gate
   ready: s_axi_awready  buffer port_buffer_s_axi_awready  gate spare_008_ao22  9.7 um away, reset net _06279_ 5.8 um
   metal: 690582 cells, none added, removed, moved or resized
   metal: 14 nets touched (4 new), as listed
   router violations: 0 on the listed nets, 0 among held wires and blockages
   metal: extracted slack rebuffer10674/A        42.6    67.8

The wire check then failed on the DEF's ``GROUPS`` section, whose members
the database read from release 1.3's DEF writes in another order. It now
compares groups by member and region, and still fails on a group with a
member dropped. The change touches M1 to M5 and V1 to V4, and the rerun of
sign-off's slack, electrical, frozen, equiv, placement and routing groups
passed.

Release 2.2, the top laid out again
-----------------------------------

The first layout of release 2.2's top had no track over capacity, but it
stood on the wrong bank. ``make layouts-lpr`` named the bank's sources as
the released build does, so in ``build/lp_ready`` the linked bank looked
out of date, and make laid it out again through the link from the ungated
RTL (9,742 cells against 10,487). The top's stamps missed it, because the
partitions' views are order-only inputs that the stamp reads before they
are rebuilt. ``IN_LPR`` now names the gated bank's sources and pin source
as release 2.1's build does, the bank was rebuilt (digest
``774e709bd2f0`` again) and the top laid out again from scratch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - Release 2.1 (r32)
     - Release 2.2, this run
   * - synthesized cells
     - 18,184
     - 18,199
   * - setup / hold, flow's extraction
     - +21.9 / +9.1 ps
     - +26.0 / +9.8 ps
   * - global route, tracks over before / after repair
     - 0 / 1
     - 2 / 1
   * - detailed routing violations
     - 0
     - 0

The track over after repair is on the same gcell edge as release 2.1's, at
(121.41, 91.20) um by bank 2's pin corner, with capacity 13.

Scan controls
-------------

``make check-test-inputs`` on the grade's spared top with the released
constraints failed on ``cfg_clk``, and passed on both changed tops:

::

   test inputs: cfg_clk  setup SS launch 909.0 capture 18180.0 slack 15459.0 ps FAIL checked 17271.0 ps after the launch
   release 1.4: cfg_clk  setup SS launch 909.0 capture 9090.0 slack 6369.1 ps ok, hold FF slack 283.5 ps
   release 2.2: cfg_clk  setup SS launch 909.0 capture 9090.0 slack 7003.3 ps ok, hold FF slack 94.3 ps

What failed or was not checked
------------------------------

The three faults above are ours and are mended. The late-resolving
synchronizer is not simulated. The working build ran no whole sign-off;
the release runs r34 and r35 did.
