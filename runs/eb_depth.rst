Elastic buffer depth
====================

The lane is sized by ``EB_DEPTH`` so that it comes nearest 24,000 cells. We
synthesized the lane at each allowed depth with ``make lane-eb-sweep``, which
reads a copy of ``rtl/wbl_pkg.sv`` with the trial depth and leaves the source
untouched. Counts are the mapped cells of ``1_synth.v`` (flops, logic, ties and
clock gates) before the scan swap, on the RTL of 00:55.

.. list-table::
   :header-rows: 1

   * - EB_DEPTH
     - Cells
     - Flops
     - SLVT share
   * - 16
     - 19,986
     - 3,739
     - 17.7%
   * - 18
     - 20,036
     - 4,018
     - 16.7%
   * - 20
     - 21,539
     - 4,278
     - 17.5%
   * - 22
     - 21,818
     - 4,538
     - 14.9%
   * - 24
     - 22,948
     - 4,798
     - 13.5%

Depth 24 comes nearest, 1,052 cells under the target. An earlier sweep on the
RTL of 23:50 gave 19,877, 20,891, 21,480, 21,695 and 23,174 cells for the same
depths. Its depth-24 lane was placed as a trial (``build/eb_sweep/24``): the
outline came to 56.6 x 111.2 um at 58%, which matches the planned 56 x 112 um,
and core_clk kept 100 ps of slack.

Note that ``wbl_striper.sv`` takes ``EB_DEPTH`` as the credit limit at weight
4. That equals the specification's ``min(EB_DEPTH, 4w + 1)`` only while
``EB_DEPTH`` is 16 or 17, so a depth of 24 needs that expression changed as
well (17 in place of 24).
