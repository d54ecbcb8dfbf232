Building and testing
====================

Everything is built with make from the top of the repository, on the
machine's installed tools and the sign-off command ``signoff``, which
judges every level. The notes in ``tools/`` list the tools, their versions
and the step each one runs. Outputs go to ``build/``, which is never
committed. A grade or derivative builds in its own folder under it
(``build/1100/``, ``build/3x2/``, ``build/lp/``), and a level that it
reuses is linked from the build that made it.

``make release`` makes release 2.2, and ``make signoff`` signs off
releases 1.0, 1.1, 1.3, 1.4, 2.0, 2.1 and 2.2 in one run. Releases 1.4 and
2.2 read the flow constraints from their patched copy in
``build/1100/ready/src/constraints/`` and
``build/lp_ready/ready/src/constraints/`` (``CONSTRAINTS``), the other
builds from ``constraints/``.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Does
   * - ``bash .ci/run``
     - CI: bench, mutants and coverage of every level, both changed tops
       and release 2.1's gated bank and top, the 16-lane bench of the
       released and the gated RTL, release 2.1's access check and its
       mutants, each grade's bank, the gated bank and the derivative's
       cover to placement with their floorplan checks, early constraint
       checks of every level of each build, with the lock. Release 2.0's
       function is release 1.3's RTL and bench, so CI runs them once
   * - ``make bench``
     - the eleven bench runs on the simulator and Verilator
   * - ``bash tests/run_lanes16.sh``
     - the bench at 16 lanes per bank
   * - ``make model``
     - protocol models (needs ``rumur``, outside CI)

Sign-off and releases
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Does
   * - ``make layouts-lpr``
     - release 2.2 to GDS in ``build/lp_ready/``, its top laid out there and
       release 2.1's gated bank and cover linked from ``build/lp/`` and
       ``build/3x2/``
   * - ``make in-lpr DO="..."``
     - any target in release 2.2's build, after its patched copy is made
   * - ``make ready-1100``
     - release 1.4's metal change to GDS in ``build/1100/ready/``, on release
       1.3's changed top
   * - ``make layouts-lp``
     - release 2.1 to GDS in ``build/lp/``, with the gated bank and the new
       top laid out there and release 2.0's cover linked from
       ``build/3x2/``
   * - ``make in-lp DO="..."``
     - any target in release 2.1's build, after the gated copy of the RTL
       is made
   * - ``make signoff``
     - every release built on main: ``make signoff-1000`` (1.0 and 1.1),
       ``make signoff-1.3``, ``make signoff-1.4`` without the partitions,
       ``make signoff-2.0`` without the bank, which 1.3's part signed off,
       then ``make signoff-2.1`` without the cover, which 2.0's part signed
       off, and ``make signoff-2.2`` without the partitions. Each part also
       runs alone
   * - ``make signoff-2.2``
     - the gated bank and the cover side by side, then release 2.2's top,
       flat timing and the own checks (``SIGNOFF_PARTS=0`` leaves the
       partitions out)
   * - ``make signoff-1.4``
     - the grade's bank and cover side by side, then release 1.4's changed
       top, its flat timing and the own checks (``SIGNOFF_PARTS=0`` leaves
       the partitions out)
   * - ``make signoff-2.1``
     - the gated bank and release 2.0's cover side by side, then the top,
       flat timing and the own checks (``SIGNOFF_COVER=0`` leaves the cover
       out)
   * - ``make release RUN=rNN``
     - release 2.2, as ``make release-2.2``
   * - ``make release-2.2 RUN=rNN``
     - release 2.2, ``make signoff-2.2`` with release bars,
       ``make handoff-2.2`` into ``build/lp_ready/handoff/`` and the timing
       excerpts in ``runs/timing_excerpts_2_2.rst``
   * - ``make release-1.4 RUN=rNN``
     - release 1.4, ``make signoff-1.4`` with release bars,
       ``make handoff-1.4`` into ``build/1100/handoff_1.4/`` and the timing
       excerpts in ``runs/timing_excerpts_1_4.rst``
   * - ``make release-2.1 RUN=rNN``
     - release 2.1, ``make signoff-2.1`` with release bars,
       ``make handoff-2.1`` into ``build/lp/handoff/`` and the timing
       excerpts in ``runs/timing_excerpts_2_1.rst``
   * - ``make release-2.0 RUN=rNN``
     - release 2.0, ``make signoff-2.0`` with release bars,
       ``make handoff-2.0`` into ``build/3x2/handoff/`` and the timing
       excerpts (what ``make release`` did before release 2.1)
   * - ``make release-1.3 RUN=rNN``
     - release 1.3, ``make signoff-1.3`` with release bars and
       ``make handoff-1.3``
   * - ``make release-1.1 RUN=rNN``
     - release 1.1, ``make signoff-1000`` with release bars and
       ``make handoff``

Layouts and checks
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Does
   * - ``make layouts``
     - release 1.0, every level to GDS
   * - ``make eco``
     - release 1.1's ECO on the routed 1.0 top, in ``build/eco/``
   * - ``make layouts-1100``
     - the grade's spared base to GDS in ``build/1100/``
   * - ``make in-1100 DO="..."``
     - a target in the grade: ``DO=metal`` (release 1.3's change to GDS),
       ``DO=spare-map`` (spares drawn), ``DO="LEVEL=sutri_bank place"``
   * - ``make layouts-3x2``
     - release 2.0 to GDS in ``build/3x2/``, on the grade's bank;
       ``make in-3x2 DO="..."`` runs any target there, ``make checks-3x2``,
       ``make flat-timing-3x2``, ``make spare-map-3x2``
   * - ``make checks``
     - own checks on the 1.0 top (``make checks-eco`` on the ECO's top)
   * - ``make hold-cells``
     - hold cells of both grades, and those on scan inputs (r15, r17)
   * - ``make handoff``
     - release 1.1's hand-off (``make handoff-1.0`` for 1.0)
   * - ``make ir-model``
     - the top's drop, partition current at one node and spread (r13)
