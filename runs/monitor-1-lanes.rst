Partition size and the adapting lane count
==========================================

The first synthesis of ``opm_monitor`` at the planned two adapting lanes
gave 43,389 cells, against the 24,000 that the plan estimated.

.. list-table:: Cells at the first synthesis, by unit
   :header-rows: 1

   * - Unit
     - 2 lanes
     - 1 lane
   * - ``u_lms``
     - 17,325
     - 9,601
   * - ``u_estimator``
     - 5,191
     - 5,274
   * - ``u_crossbar``
     - 4,830
     - 4,576
   * - ``u_regs``
     - 2,634
     - 2,576
   * - ``u_bank_0`` to ``u_bank_7``
     - 9,073
     - 8,926
   * - ``u_dump``
     - 1,221
     - 1,196
   * - lanes and port registers
     - 3,115
     - 3,013
   * - total
     - 43,389
     - 35,162

The lane count is the plan's sizing parameter (1 to 4). One lane comes
nearest to the estimate, so we set ``ADAPT_LANES`` to 1. Three lanes gave
about 26,800 LMS cells and missed 888 ps by 38 ps in a trial synthesis of
the unit alone, four lanes 36,700 cells.

The rest of the excess over the estimate is state that the function
needs: each point's centroid in Q8.24 and covariance in Q20.12 (2,560
flops, against the plan's 16 x 88), the estimator's 1,024 result flops,
and whole in-flight SRAM words in each bank unit (192 flops a bank). The
last is needed because a read and a write of one word at one edge return
an unknown word, not an unknown lane.

Placement
---------

.. list-table::
   :header-rows: 1

   * -
     - monitor-1 (2 lanes)
     - monitor-2 (1 lane)
   * - outline (um)
     - 145.044 x 125.82
     - 136.404 x 118.8
   * - utilization
     - 52.3%
     - 51.9%
   * - WNS / TNS (ps)
     - +11.1 / 0
     - +21.3 / 0
   * - worst path
     - ``u_lane_1.error_i`` to ``u_lms.lane_product_ii``
     - ``u_lane_0.error_i`` to ``u_lms.lane_product_ii``

From the placed timing report of monitor-2::

    u_lane_0      8    21.3 ps  u_lane_0.error_i[13] -> u_lms.lane_product_ii[0][18]
    u_estimator  27    28.3 ps  u_estimator.energy_sum[0] -> u_estimator.energy_sum[22]
    (ports)      10    29.0 ps  tap_data_port[1] -> u_lane_0.error_q[15]
    u_lms        33    33.5 ps  u_lms.lane_select[0][7] -> u_lms.covariance_step_qq[0][16]
    u_bank_4      0    53.6 ps  u_bank_4.compute_lane[1] -> u_bank_4.write_full[13]

The 10 x 10 product of the covariance path and the centroid select of
binning have the least margin. Both are one stage each already, so the
clock tree's skew is what will decide them. The bank update loop keeps
more than 50 ps.

Not run: clock tree, routing, hold with a built tree.
