Top clock balance on the routed database
========================================

Flat timing with the nets across the PEs' edges joined (:doc:`2026-12-22-flat-timing-joined`)
left the top's registers seeing ``clk`` 36 to 97 ps after the PEs' registers on the build from
commit f3609df, and the edges at the PEs' clock pins slow (42 to 174 ps at SS). Two changes on the
routed top follow from it, both between the ECO and the sign-off:

- ``flow/stages/balance.tcl``, a stage after the ECO: each PE clock pin whose edge is slower than
  58 ps at SS gets a BUFx12 repeater beside it, routed and extracted, so that the PE's view, whose
  insertion holds for a sharp edge at its pin, is true at the top.
- The first recovery round (``flow/stages/recover.tcl``, register tree step) takes out the delay
  buffers that the tree stage put between each clock's root and the top's register tree while the
  top's registers see the edge more than half a buffer after the PEs' registers (pin arrival plus
  the insertion of the PE's final view, at SS).
- A third recovery round, since the second round's clock repeater on the ring route table's leaf
  put those registers' edge 18 ps later (hold -6.2 ps once extracted).

Stages
------

The PE and the top through the ECO are those of the build from commit f3609df. On the top, at SS
for setup and FF for hold, as the flow times them:

.. code-block:: text

   stage     cells     WNS (ps)   hold (ps)   time    edits
   eco       146,507    -107.5       -3.8      804 s
   balance   146,521    -108.7       +1.4      573 s   10 repeaters beside PE clock pins
   recover   146,792      +1.5      -18.0      549 s   2 clk and 1 ring_clk chain buffers out,
                                                       3 clock repeaters, 29 buffers resized,
                                                       212 delay buffers
   recover2  146,818     +11.2       -6.2      544 s   1 clock repeater, 5 resized, 28 delay buffers
   recover3  146,837     +11.2       +4.2     1124 s   10 delay buffers (one DRT-1231 retry)

The edges at the PEs' pins, at SS:

.. code-block:: text

   pin               before    after
   u_pe_0/clk        67.3 ps   21.5 ps
   u_pe_2/clk       133.1 ps   25.1 ps
   u_pe_3/clk        61.5 ps   24.9 ps
   u_pe_5/clk       174.1 ps   29.3 ps
   u_pe_*/ring_clk  65.4 to 109.5 ps   30.7 to 32.3 ps
   u_pe_1/clk, u_pe_4/clk   42.3 and 42.2 ps, no repeater

The register tree step read, in the first round, ``clk`` at the top's registers at 565.6 ps and
the PEs' at 515.9 ps (mean), and took out two buffers (49.7 ps); ``ring_clk`` 446.1 against
427.7 ps, one buffer (24.5 ps). The second and third rounds read the levels within 3 ps and took
out none.

Sign-off
--------

``signoff run signoff/cluster.toml --record`` on this build ended SIGNOFF PASS with 30 checks
passed (the PE's run of the build from commit f3609df stands, its layout unchanged):

.. code-block:: text

                               build from f3609df      this build
   setup, SS                   +8.2 ps                 +9.8 ps (mesh_w_tx_data[1], output budget)
   hold, FF                    +1.1 ps                 +3.7 ps (u_pe_5/ring_out_data[10] into
                                                                ring_out_data[10]_reg)
   hold, SS                    +4.5 ps                 +18.6 ps
   clock slew, TT              -                       54.1 ps (at most 60)
   clk port registers, SS      -                       24.2 ps from the mean (at most 62.5)
   data slew, SS               318.8 ps                305.8 ps (at most 320)
   IR drop, top                VDD 0.42%, VSS 0.50%    VDD 0.40%, VSS 0.48%

Release run and own checks
--------------------------

``make signoff RELEASE=1`` in a clean clone of commit da10171, whose build folder held this build,
found every stage up to date and ran (3,759 s): ``signoff run signoff/pe.toml --release`` SIGNOFF
PASS (29 passed), ``signoff run signoff/cluster.toml --release`` SIGNOFF PASS (31 passed, figures
as above), then the own checks:

.. code-block:: text

   flat-timing          FAILED   setup +9.3 ps at SS; hold -3.7 ps at FF at ring_out_data[10]_reg
                                 (func, mbist), -10.5 ps at FF in shift at u_pe_5/cfg_addr[3]_reg
   scan-shift-sim       passed   106 chains over 882 shifts
   mbist-netlist-sim    passed   48 banks, 2,566 cycles
   layout-targets       passed   SLVT 126 of 301,259 cells (0.04%)
   ir-sum               passed   VDD 0.735%, VSS 0.772%
   four-state           passed

On the same databases, outside the release run: ``make scan-capture-sim`` 0 of 332,992 bits differ
over 8 patterns; ``make mbist-fault-sim`` PE 4 bank 2 fails alone; ``make abutment`` 568 of 568
pins paired, 440 strap ends meet; ``make hop-timing`` setup +487.5 ps, hold +50.3 ps at FF.

Flat timing, at SS in func: ``clk`` at the top's registers 516.4 to 591.5 ps (mean 555.9), at the
PEs' 503.6 to 624.0 ps (mean 563.7), against 608.1 and 541.4 ps before. The two hold misses left:

- ``ring_out_data[10]_reg`` takes its clock through both clock repeaters that the recovery rounds
  put on the ring route table's leaf (``recover_clock_*``), and two wire repeaters after them, at
  364.6 ps at FF against 238.2 ps at ``u_pe_5``'s launching register. The top's own timing, with
  the PE's view, reads +3.7 ps on that path.
- In ``shift``, ``scan_clk`` runs on both of ``u_pe_5``'s trees. The top's ``clk`` tap for that PE
  drives 150 um of wire into the repeater beside the pin (93 ps at FF), and its ``ring_clk`` pin
  gets the edge about 27 ps sooner, so the PE's path from ``u_ring.cross_addr[3]_reg`` into
  ``cfg_addr[3]_reg`` reads -10.5 ps at FF. The PE alone reads +4.2 ps in shift; the top's timing
  does not see inside the PE.
