r08: sign-off from a clean checkout
===================================

``make signoff`` ran once, uninterrupted, in a fresh clone of commit
``3e3cd4c`` with an empty ``build/``. It built every level from RTL to GDS
(partitions first), ran the sign-off command on each level with ``-j 8``,
then flat timing and the project's own checks. The whole run took about 51
minutes on this machine.

::

   SIGNOFF PASS sutri_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sutri_cover: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS sutri_pfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing func SS: setup 34.2 ps, hold 25.7 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   flat timing func FF: setup 211.6 ps, hold 7.4 ps, 0 failing endpoints, 3424 boundary paths, 0 pass alone and fail flat
   ir sutri_bank + sutri_pfu VDD: 2.693% (at most 3.0%)
   sutri_pfu: scan shift passed, longest chain 388 flops

The record check of every level passed, so the clean build gave the same
figures as the committed ``runs/signoff.csv`` from the incremental build
(within the command's 2%). The design is signed off at this commit: every
level gave SIGNOFF PASS in one run, and the own scripts passed.

What this run does not show is written in *Sutri-PFU verification*, section
"What is not checked". The register files have typical-only views, so every
figure that touches them is an estimate.
