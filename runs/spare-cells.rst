Spare cells of release 2.1
==========================

Release 2.1 holds 45 clusters of spare cells so that a later change can be made in metal and via masks alone (plan, section Spare cells). The figures here are from the release run at commit 929c93a (``make spares`` and the sign-off's figures), beside release 2.0's run at cb4c463, which had no spares.

Clusters
--------

``make spares`` lists every cluster with its place and cells (build/checks/spares/spares.txt). 11 clusters stand along the enclosed channels (4 in the sample-buffer channel, 4 under u_es0 and 3 under u_es1 in the estimate channel), 29 on the checkerboard grid of 240 um and 5 at the places that were still furthest away::

    45 clusters, 765 cells, 9634.5 um2 (limit 10000), 180 tie cells of 1306.4 um2 among them; 425 tie cells outside the clusters
    largest route from a cell of the logic (40925 cells) to a free spare, around the SRAM keep-outs on a 4 um grid:
      sg13g2_a21oi_1: 240 um    sg13g2_buf_4: 236 um    sg13g2_dlygate4sd3_1: 236 um    sg13g2_inv_1: 236 um
      sg13g2_mux2_1: 240 um     sg13g2_nand2_1: 240 um  sg13g2_nor2_1: 236 um           sg13g2_o21ai_1: 240 um
      sg13g2_sdfrbpq_1: 240 um  sg13g2_xor2_1: 240 um
    spares: pass

Every cell of the logic lies within 240 um of a free spare of every kind by a route around the SRAMs, against the 500 um wire reach. That is the plan's "about 200 um" in a straight line (about 170 um), not along rows and columns. The three 20 um gaps between SRAMs hold no cluster, since a cluster with its free sites is 28.8 um wide, and their rows are reached from clusters at their open ends within the pitch. The check failed, as required, on a layout without spares, on a cluster tie net split onto another tie cell, and on spares moved, resized and removed.

Cost
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (cb4c463)
     - release 2.1 (929c93a)
   * - spare area
     - none
     - 9,635 um2, 0.28% of the core
   * - placed utilization
     - 50.28%
     - 50.66%
   * - final utilization (at most 52.0%)
     - 51.53%
     - **52.05%, failed**
   * - power on the workload
     - 14.131 mW
     - 15.146 mW
   * - clock network power
     - 3.08 mW
     - 3.72 mW
   * - synthesis cells
     - 31,154
     - 31,852

The spare flops are sinks of the ungated core_clk tree. On a development layout of the same flow their clock pins took 0.232 mW and the 20 leaf buffers that clock only spares 0.256 mW, about half the rise in power. The rest of the 1.0 mW rise is not broken down by unit. The power goal of 21.0 mW passed.

The final layout misses its 52.0% limit by 0.05 points. The spares take 0.28 points. The rest of the rise over release 2.0 comes with the new synthesis (31,852 cells against 31,154, after the revision byte's change to the read multiplexer) and with the repair steps, whose hold buffers (21,216 um2 on the development layout) and clock tree vary from one placement to the next: seven layouts with spares, differing in cluster count, shape and pitch, ended between 51.95% and 52.21%. A pitch of 300 um with 38 clusters ended at 52.12%. The miss stands in signoff/pending as utilization_final. Not tried: fewer than 38 clusters, and area recovery in the repair steps (a lower hold margin at the SRAM inputs, where most hold buffers stand).
