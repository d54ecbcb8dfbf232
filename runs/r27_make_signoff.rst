r27: make signoff, every current release in one run
===================================================

``make signoff`` ran in a fresh clone of commit ``026417e`` with an empty
``build/``, and took 111 minutes at the default four layout threads and
six sign-off jobs. It built and signed off release 1.0 and release 1.1's
ECO top (``make signoff-1000``), then the grade's spared base and release
1.3's changed top (``make signoff-1.3``), then release 2.0's cover and top
(``make signoff-2.0`` without the bank, which the 1.3 part had signed off).
Each part ran flat timing and its own checks after its sign-offs. From the
times of the sign-off logs, the parts took about 50, 30 and 30 minutes.
The sign-offs ran without ``--release``, so each level's record check
compared its figures with ``runs/signoff.csv``.

::

   SIGNOFF PASS sutri_bank: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS sutri_cover: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sutri_pfu: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS sutri_pfu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sutri_bank_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_cover_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS sutri_pfu_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sutri_cover_1100_3x2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sutri_pfu_1100_3x2: 31 passed; not applicable: frozen, antenna, rebuilt

Flat timing closed for every top at SS and FF in both modes, with no
boundary path that passes alone and fails flat (``func``, setup at SS and
hold at FF):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup
     - Hold
   * - release 1.1's ECO top (1.0 GHz)
     - +34.2 ps
     - +7.4 ps
   * - release 1.3's changed top
     - +30.2 ps
     - +9.0 ps
   * - release 2.0's top
     - +20.6 ps
     - +7.7 ps

Every own check of the three parts passed: utilization, channels, pins,
Vt, summed IR (at most 2.726% of 3%, bank plus top at 1.0 GHz), the layer
pipe, latency at 32 and 16 lanes, scan shift of every chain and the
four-state reset. The layouts of the grade and the derivative were those
of runs r20 and r26, which came out byte for byte in their own clones.

With this run, every level of every current release has SIGNOFF PASS from
one ``make signoff`` and the own scripts pass. Nothing was left unchecked
by the target itself; the limits of the checks as listed in r26's record
still apply.
