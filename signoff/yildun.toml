include = "signoff/yildun.limits.toml"
design = "design.json"
# the kit's whole deck, extra rules included, takes about 90 minutes on this die
patience = 8

# the layout judged: the ECO database, or the routed one for the parasitics that the ECO reads
[vars]
layout = "build/flow/12_eco"

[files]
synth = "build/synth/yildun.v"
def = "$layout.def"
gds = "build/flow/yildun.gds"

[[mode]]
name = "func"
sdc = ["constraints/yildun_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yildun_shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains, their enable on the scan flops and the chain ends on tx_data[3:0] are added by the layout flow; scan_en and test_mode are 0 in functional use"

[[timing.macro_pin]]
name = ["u_pad_tx_data_*.u_pad/pad", "u_pad_tx_valid.u_pad/pad", "u_pad_tx_seg_start.u_pad/pad", "u_pad_spi_miso.u_pad/pad", "u_pad_irq.u_pad/pad"]
reason = "the 10 pF board load on each output lies above the 16 mA pad's Liberty capacitance and slew limits but inside its own delay tables, which reach 30 pF"

# the flow's own views, with the pads and bond pads that the kit's default list leaves out
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/spice/sg13g2_io.spi"]

# crossings, by interface
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi_slave.u_select_sync.*"]
reason = "spi_cs_n reaches core_clk through the SPI slave's two-stage select synchronizer, which sets armed"

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n", "u_spi_slave.armed"]
to = ["u_spi_slave.*"]
modes = ["func"]
reason = "rst_n clears the SPI slave asynchronously, and the counter and shifters stay clear while spi_cs_n is high and after rst_n until armed, a core_clk flag set through the select synchronizer, shows spi_cs_n high. Their clear therefore lifts only while spi_sck idles: as spi_cs_n falls once armed is set, at least 10 ns before the first rising spi_sck, or with spi_cs_n high before armed sets, after which the clear falls again. armed sets only while spi_cs_n is high and clears only with rst_n. The request flops and the reply synchronizer on rst_n alone hold their reset values across its release, since the counter stays clear"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously everywhere and each domain releases it through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regfile.ctrl"]
modes = ["func"]
reason = "the soft-reset bits of CTRL assert the rx, core and tx resets asynchronously, and each domain releases them through its own synchronizer. The tx output registers take rst_n alone through their own synchronizer, so a soft reset reaches the tx pads only at a rising tx_clk edge, when they load the idle value of the cleared stage before them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_port.u_fifo.rd_gray", "u_rx_port.u_fifo.wr_gray", "u_rx_port.u_overflow_sync.src_toggle", "u_spi_slave.read_toggle", "u_spi_slave.reply_toggle", "u_spi_slave.write_toggle", "u_tx_port.g_half[*].u_give.src_toggle", "u_tx_port.g_half[*].u_return.src_toggle", "u_tx_port.first_half"]
reason = "Gray pointers of the rx FIFO, toggles of the overflow event, the SPI hand-overs and the output-buffer halves, and the order of the two halves, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port.u_fifo.entry"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.write_address", "u_spi_slave.write_data", "u_spi_slave.read_address"]
reason = "the SPI request is held from its toggle until the core has taken it through the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.reply"]
reason = "the reply is held from its toggle until the SPI side loads it after the synchronized toggle, within the 8 dummy clocks"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or edge, transparent only while shifting"

[[retimed]]
registers = ["u_doppler.queue_dropped*", "u_doppler.queue_group_last*", "u_doppler.job_dropped", "u_doppler.job_group_last"]
reason = "synthesis re-encoded the flag bits of the tracker's descriptor queue; the equivalence check of the placed netlist against the RTL (make equivalence) proves them, and the random runs cover what they feed"

# the power budget of release 2.0: 20% below release 1.3.1's 26.4 mW on the same workload at the typical corner
[[goal]]
figure = "power_mw"
max = 21.0
