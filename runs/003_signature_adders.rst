Signature fold through full adders
==================================

At depth 16 (commit 64cc3f2, run 3) placement met every path but one group, the main
copy's signature fold:

::

   Startpoint: u_sched_main.line_q[2][2]
   Endpoint:   u_sched_main.sig_q[13]
    157.19  451.49 v _129806_/SN (FAx1_ASAP7_75t_R)
    205.41  656.89 v _129808_/SN (FAx1_ASAP7_75t_R)
    111.39 1001.55 v _131554_/SN (FAx1_ASAP7_75t_R)
    186.22 1187.77 ^ _131591_/SN (FAx1_ASAP7_75t_R)
            -54.15   slack (VIOLATED)

Synthesis had mapped the XOR trees of the fold onto the sum outputs of full adders,
which take 110 to 205 ps each at SS. The full adder was added to the cells that
synthesis may not use, so the folds map to XOR and XNOR gates (commit c6db22e, run 4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Worst setup slack after placement
     - -54.2 ps
     - +33.2 ps
   * - Total negative slack
     - -54.2 ps
     - 0
   * - Cells after placement
     - 80,723
     - 82,182
   * - Utilization
     - 49%
     - 49.4%

The added cost is 1,459 cells. The synthesis estimate itself still reports -108.6 ps,
because it judges wires by fan-out before any buffering. Placement with repair is the
figure that counts.
