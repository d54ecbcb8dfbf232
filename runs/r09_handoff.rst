r09: hand-off views and constraints
===================================

``make handoff`` ran on the build of r08, whose flat timing it gave again.
The chip team had no abstract and no timing model of the unit itself, and
our constraints sourced a file of the sign-off command's installation. The
top now gets its views from the partitions' views script, one corner a run,
and every level gets hand-off constraints with the clock's arrival written
in as numbers.

::

   view: sutri_pfu.lef, 1732 pins for 1732 ports, 337.872 x 168.936 um, supply pins above M7: VDD {M8 M9} VSS {M8 M9}
   view: sutri_pfu_SS.lib from final, setup WNS 37.6 ps
   handoff: 45 files listed, 45 copied, 45 held, 0 faults

The 1732 pins are the 1730 signal ports of the netlist and VDD and VSS. The
abstract blocks M1 to M7 over the die and leaves M8 and M9 open outside the
straps. The partitions' views, written again by the changed script, are byte
for byte the files they replaced.

We timed every port of the top under the original constraints and under the
hand-off ones, on the final layout with the partitions' models of the same
corner. Worst port slack in ps, in func (shift gives the same figures,
except setup at SS, which is 183.00 under both):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, original
     - Setup, hand-off
     - Hold, original
     - Hold, hand-off
   * - SS
     - 56.83
     - 56.82
     - 38.02
     - 38.01
   * - TT
     - 202.95
     - 202.95
     - 26.08
     - 25.37
   * - FF
     - 211.56
     - 211.56
     - 17.28
     - 16.04

With the credit for shared clock paths left out, every port of every level
is within 0.05 ps of the original at every corner, in both modes. With the
credit, inputs still are, but outputs lose 5 to 38 ps at the top and 3 to 14
ps in the partitions, where the bank's worst setup port is an output (155.12
against 161.00 ps at SS). The original takes the outside register to be
clocked at the reference register, so the timer credits the clock path that
the launching register shares with it. A register of the chip shares none of
that path, so the hand-off figures are the ones the chip must meet. At TT
and FF the worst hold port of the top is an output, which is why hold there
differs by 0.71 and 1.24 ps.

The list check was tried by hand. With
``build/sutri_pfu/views/sutri_pfu.lef`` deleted, the LEF's rule, which has
no recipe of its own, let make go on, and the hand-off stopped:

::

   FAIL sutri_pfu/sutri_pfu.lef: build/sutri_pfu/views/sutri_pfu.lef is missing
   handoff: 45 files listed, 0 copied, 45 held, 1 faults
   make: *** [Makefile:222: handoff] Error 2

A stray file in the folder stopped the list check too, and an empty cover
model stopped the top's views before it. The hand-off constraints were read
by OpenSTA with the hand-off folder and the kit's libraries alone, and gave
the same worst input setup (56.84 ps at SS). The abstract has been read back
by the layout tool only, not yet placed in a chip. The read-back was seen
to fail once, on a copy of the views script that removed the shapes of
``fan_valid`` before the abstract was written:

::

   Error: views_bad.tcl, 128 sutri_pfu.lef: pin fan_valid has no shape