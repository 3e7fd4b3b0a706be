Runs
====

Each row is a run that reached the stage given, with the figures that the flow's own
reports gave (slack at the SS corner with OCV and uncertainty, ideal clocks before the
clock tree). Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 1
     - 30fac04
     - synthesis, depth 24
     - -161
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,583
     - 87,906
   * - 2
     - 30fac04
     - placement, depth 24, chain limit raised to 440
     - -4.6
     - -8.0
     - -7.4
     - n/a
     - n/a
     - n/a
     - 96,499
   * - 3
     - 64cc3f2
     - placement, depth 16
     - -54.2
     - -54.2
     - -7.2
     - n/a
     - n/a
     - 12,942
     - 80,723
   * - 4
     - c6db22e
     - placement, depth 16, no full adders
     - +33.2
     - 0
     - -7.5
     - n/a
     - n/a
     - 13,136
     - 82,182

Hold before the clock tree is the macro address pins' requirement with ideal clocks;
hold is repaired after the tree. Runs 1 and 2 were made from working copies of the
flow, with the chain limit raised in a private copy of the stitch script, and cannot
be rebuilt from their commit alone.

Records
-------

* `001_first_synthesis.rst <001_first_synthesis.rst>`_: size and the first long paths.
* `002_first_placement.rst <002_first_placement.rst>`_: channel blockages, chain count.
* `003_signature_adders.rst <003_signature_adders.rst>`_: the signature fold through full adders.
