include = "signoff/yildun.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/yildun.v"
def = "build/flow/11_route.def"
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
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains and their enable on the scan flops are added by the layout flow; scan_en is 0 in functional use"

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
