Integration notes
=================

Yildun-CE is delivered as one flat chip, ``yildun``, with its pad ring, seal ring and fill. It is placed on the receiver board between the front-end demodulator and the equalizer, in the QFN-80 footprint of the part it replaces.

Hand-off views
--------------

``make signoff`` builds the layout views from a clean checkout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, sealed and filled
     - build/flow/yildun.gds
   * - routed database
     - build/flow/12_eco.def
   * - netlist with scan
     - build/signoff/yildun/layout/final.v, written by the sign-off run
   * - parasitics
     - build/signoff/yildun/parasitics/, one SPEF a corner
   * - constraints
     - constraints/yildun_func.sdc, constraints/yildun_shift.sdc

An abstract (LEF) and timing views (Liberty) of the chip are not written yet, and no make target gathers the views into one folder.

Board connections
-----------------

Every output pad is a 16 mA pad sized for the 10 pF board load. Each side has one core supply pair (VDD, VSS at 1.2 V) and one I/O supply pair (IOVDD, IOVSS at 3.3 V). All eight pairs must be connected. core_clk comes from the board VCXO at 118.38 MHz into the first pad beside the south-west corner.

In functional use test_mode and scan_en are tied to 0 on the board.

Start-up
--------

1. Hold rst_n low for at least 200 ns with core_clk, rx_clk and tx_clk running.
2. Release rst_n. CTRL resets with the rx, core and tx domains held in reset.
3. Load the training table: write TABLE_ADDR to 0, then 384 pairs of TABLE_DATA_LO and TABLE_DATA_HI.
4. Write FILTER, OUT_DELAY and the pending set (SEQ_POS, BRACKET_W0, BRACKET_STEP, BRACKET_RATIO), then COMMIT.
5. Write IRQ_ENABLE, then CTRL = 0x00000001 to release the domains and enable the datapath.

The configuration becomes active at the first group start after the commit. The first estimate after the release is taken raw. Output segments start once the first estimate exists, OUT_DELAY segments after their own segment.

Changing the schedule
---------------------

Write the whole pending set, then COMMIT. Poll STATUS.commit_pending until it reads 0 before writing the next set. A write while the commit is pending is ignored and sets STATUS.cfg_dropped.

Test
----

With test_mode at 1, core_clk carries scan_clk (25 MHz) to every domain, reset synchronizers pass rst_n through, and the soft-reset bits are ignored. The four scan chains enter on rx_data[3:0] and leave on tx_data[3:0]. spi_miso is 0. scan_en selects shift (1) or capture (0). The tester holds rst_n high, and drives scan_en and the scan inputs between 0 and 20 ns after each rising edge of scan_clk at the core_clk pin, which is how the shift mode times both shift and capture.
