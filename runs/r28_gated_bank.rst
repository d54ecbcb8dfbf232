r28: the gated bank, from the RTL revision to its sign-off
==========================================================

Release 2.1's RTL revision (``eco/gating/rtl.patch``) was synthesized and
laid out as ``sutri_bank_1100_lp`` in ``build/lp`` on the grade's bank
floorplan and settings, and signed off there with ``--record`` (SIGNOFF
PASS, 28 checks). The revision went through three versions in this run,
and the layout one more. Each change below came from a check, and the
figures are those of the last version.

Where the row enable goes
-------------------------

Finding G1 leaves two places for the row enable: the OR of the row's lane
tests in S1, ahead of the read enable and the read gate, or the lane tests
moved into S0 with the covered bits registered. S0 was already the bank's
worst stage (+35.2 ps in release 1.3's sign-off, ``s0_b`` to the row terms),
and S1's lane sums met with +39.9 ps, so neither had room by the released
netlist. The first synthesis of the revision with the OR in S1 answered it:
synthesis rebuilt the lane sums that now feed the gates, and the read gate's
enable arrived at 691 ps against 842 ps required (ideal clocks). The lane
tests stay in S1.

::

   synthesis, worst read gate enable   g_edge[0].u_edge.row_term[2][2] to g_macro[2].u_sram.u_read_gate.u_icg/ENA
                                       arrival 691.2 ps, required 841.8 ps, slack +150.6 ps

After layout, with sign-off's parasitics and 5% OCV at SS
(``scripts/gated_paths.tcl``), the new endpoints keep about 50 ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst setup slack
     - Start
   * - macro read enables (``ren_in``)
     - +55 ps
     - ``g_edge[1].u_edge.row_term[3][1]``
   * - read gate enables
     - +48 ps
     - ``g_edge[0].u_edge.row_term[3][1]``
   * - write gate enables
     - +165 ps
     - ``rst_n``
   * - forward row gate enables
     - +163 ps
     - ``rst_n``

What the checks found
---------------------

* Sign-off's RTL check could not read the first version. The forward
  register was written one row at a time into an unpacked array inside the
  generate loop, which its reader takes for a memory (``$mem_v2``). Each
  row is now a register of its own in the loop.
* Sign-off's mutants drew ``s1_access`` stuck at 1 in the forward compare
  and it survived: at 32 lanes a hit on a row that the block does not use
  changes nothing. Taking the term out broke the 16-lane build, where the
  locked bench's ``test=forward`` then failed (the lower half took the
  upper half's rows from the forward register). The compare now keeps the
  half and drops the rest of the term.
* The first layout's pin placer, which follows the netlist, moved most of
  the bank's pins along their edges. The bank must keep release 2.0's
  boundary, so its floorplan now takes every signal pin from the grade's
  routed bank (``pins_from_def`` in ``flow/sutri_bank/derivative_3x2_lp.tcl``,
  289 pins).
* The remaining survivors on the bank's new logic are ``s1_row_covered``
  stuck at 1 (rows 1 and 2). They add reads and writes of unchanged counts,
  which no port can see, as finding G4 predicted. The access check kills
  the same mutants (``gating_row_tied_high`` and the rest of
  ``make check-gating-mutants``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r26)
     - Release 2.1
   * - synthesized cells
     - 9,738
     - 10,483
   * - routed cells (flow), with spares
     - 11,996
     - 12,545
   * - utilization at the routed layout (flow)
     - 53.7%
     - 54.8%
   * - clock gates
     - 6
     - 17
   * - setup / hold (sign-off, SS / FF)
     - +35.2 / +8.7 ps
     - +43.4 / +9.2 ps
   * - SLVT share (flow)
     - 16.5%
     - 15.1%
   * - hold cells (on scan inputs)
     - 683 (14)
     - 804 (10)
   * - power at TT, stencil burst (sign-off)
     - 52.20 mW
     - 39.12 mW
   * - ``clk`` pin load, SS view
     - 7.74 fF
     - 6.95 fF
   * - insertion delay read from the view, SS / FF
     - 157.1 / 94.9 ps
     - 167.4 / 100.1 ps

The revision adds 745 synthesized cells (7.7%) and 1.1 points of
utilization, inside the bank's 54% (+-2) and its frozen 92.88 x 60.48 um
outline. The eleven new gates are the eight of the macros' ports and three
more for the forward register's rows.

What was not checked here
-------------------------

The row enables' effect on power rests on the register files' typical-only
Liberty view and is an estimate.
