Scan capture cycle in simulation
================================

The capture cycle was timed in the ``shift`` mode (run record "Scan capture timing"), but no simulation drove one: ``make check-scan`` holds scan_en at 1 throughout, and the equivalence check holds test_mode and scan_en at 0. ``make check-scan-capture`` now loads random states through the four chains of the final netlist, lowers scan_en for one capture cycle in test mode and unloads. Each unloaded bit is compared with the next state that the synthesized netlist before scan gives from the same state and the same pins.

Run
---

The check of commit 2a57bf6 ran on the build of the whole run of release 1.1 (commit 82ad5d8). Its ECO database was linked into build/rel11_flow, so that the target wrote the netlist there, and make was told to take that database and the synthesized netlist as they stood::

    make check-scan-capture FLOW_DIR=build/rel11_flow SYNTH_DIR=RELEASE/synth TOOL_THREADS=4 \
        -o build/rel11_flow/12_eco.odb -o RELEASE/synth/yildun.v

RELEASE stands for that run's build folder. The target took 75 s of wall time on 4 threads while other jobs ran on the machine. The map and the two simulations printed::

    chain 2: 1684 flops (1 falling-edge), 3 lockup latches; unloaded in 1685 cycles, 1 loaded bits shifted out again; 0 flops fed by SRAM reads
    6736 flops, 346 fed by SRAM reads; load 1755 cycles, unload 1755
    chain 1: 4 bits differ from the reference, the first at u_regfile.act_ratio_reg[0][0]$_DFFE_PN0P_ in pattern 0, unload cycle 1183: unloaded 1, expected 0
    capture: 4 patterns of 1755 load cycles, 25560 captured bits compared, 1384 masked
    CAPTURE PASS

The third line is the damaged reference, in which the inverter in front of that register file flop became a buffer. It failed once in each pattern and nowhere else.

The real simulation was then run once more by hand on the same files with ``+patterns=8 +seed=2``. It compared 51,120 captured bits, masked 2,768, and passed in 58 s.

Falling-edge flop and lockup latches
------------------------------------

The map is worked out in half clock periods: each flop takes its input at its own edge, and each lockup latch follows its input while its gate is open. u_spi_slave.spi_miso, the one falling-edge flop, sits in chain 2 between a latch open while the clock is low and one open while it is high. With scan_en lowered 5 ns after the last load edge, spi_miso captures at the falling edge 20 ns later and every other flop at the next rising edge. When scan_en is back at 1, the next falling edge loads spi_miso from the latch ahead of it, which still holds the load bit of the flop before it, so that bit comes out of chain 2 between spi_miso's capture and that flop's capture. The simulation compares it with the bit that was shifted in.

Two deliberate errors in the map showed that the simulation holds it to the netlist. With the latch phases swapped, the map itself failed (``chain 2: 1 captured flops never reach the scan output``). With spi_miso taken as a rising-edge flop, the simulation failed with 102 flops loaded with another bit than the map gave, 3,232 differing bits in chain 2 and 8 in chains 1 and 3, whose next states read flops of chain 2. Neither change was kept.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (2a57bf6 on release 1.1)
   * - capture cycles simulated
     - none
     - 4, one after each random load
   * - captured bits compared with the reference
     - none
     - 25,560 (6,390 in each pattern)
   * - captured bits masked, fed by SRAM reads
     - not counted
     - 1,384 (346 flops in each pattern)
   * - load bits compared again in the unload
     - none
     - 4 (chain 2, one in each pattern)
   * - flops that held another bit than the map gave
     - not checked
     - 0
   * - differences
     - not checked
     - 0

Not checked
-----------

The 346 flops behind the SRAMs' read ports are not compared, and no pattern writes or reads an SRAM in test mode. The simulation has no delays, so the capture's timing rests on the ``shift`` mode's slack. The reference is the synthesized netlist, which is proved equal to the RTL only with test_mode and scan_en at 0, so a fault of synthesis in the test-mode logic would stand in both netlists. Four random patterns show that the capture works as the netlist before scan does, not what faults a pattern set would find, and no ATPG tool has been run. The check was not run within a whole ``make signoff``.

Release 1.2
-----------

The whole run at 76bdcbd ran the check on its own final layout and synthesized netlist, and it passed: 25,560 captured bits compared over four patterns and 1,384 masked as fed by SRAM reads (346 flops), with chains of 1,754, 1,724, 1,685 and 1,574 cycles. Per chain, 6,440, 6,792, 6,720 and 5,608 bits were compared and 576, 104, 16 and 688 masked. The damaged reference failed at the changed flop first, as required.
