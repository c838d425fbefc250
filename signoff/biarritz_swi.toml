include = "signoff/biarritz_swi.limits.toml"
design = "design.json"

[files]
synth = "build/synth/biarritz_swi.v"
def = "build/flow/results/sky130hd/biarritz_swi/base/6_final.def"
gds = "build/flow/results/sky130hd/biarritz_swi/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after the first global placement. The RTL only declares the scan ports, with scan_out tied low."

# Memories
# The LEFs are run-time copies of the kit's with antenna gate areas on the
# input pins, which the kit's views lack.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit address and mask pins to 0.04 ns, the end of their characterized range, which no cell of the kit meets. Their setup and hold tables are flat in slew, so the SDC holds these pins to the 0.5 ns that the views give their other pins."

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every register is a 32-bit word, so the byte offset of the APB address is ignored."

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "The APB slave registers the bus and starts an access on the registered PSEL alone, so that an access whose setup phase fell into its reset is still served. PENABLE tells it nothing more."

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.hs_req"]
reason = "Request of the four-phase APB handshake, from pclk into the register file."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.hs_ack", "u_regs.pixel_running"]
reason = "Acknowledge of the handshake, and the pixel domain's out-of-reset flag, back into the APB half."

[[crossing]]
scheme = "qualified"
from = ["u_apb.hs_addr", "u_apb.hs_wdata", "u_apb.hs_write"]
reason = "Held by the APB half from before the request rises until the acknowledge has fallen, and loaded by the register file only on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_rdata", "u_regs.hs_err"]
reason = "Held by the register file while the acknowledge is high, and loaded by the APB half only on the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "presetn"]
modes = ["func"]
reason = "Outside reset pins, asserted asynchronously and released through a two-flop synchronizer in their own domain."

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "presetn"]
modes = ["shift"]
reason = "In shift, test_mode bypasses the reset synchronizers, so the pins drive the clears directly. The tester holds both resets off while it shifts."

# Power
# Feed points at the west and east ends of the met5 straps, where the top's
# straps continue. Strap centres: VPWR 30 um and VGND 60 um above the core's
# south edge, then every 60 um, for a core of 1959 x 2939 um inset 10 um in
# a die of 1979 x 2959 um.
[power]
sources.VPWR = [
    ["met5", 1.0, 40.0], ["met5", 1978.0, 40.0],
    ["met5", 1.0, 100.0], ["met5", 1978.0, 100.0],
    ["met5", 1.0, 160.0], ["met5", 1978.0, 160.0],
    ["met5", 1.0, 220.0], ["met5", 1978.0, 220.0],
    ["met5", 1.0, 280.0], ["met5", 1978.0, 280.0],
    ["met5", 1.0, 340.0], ["met5", 1978.0, 340.0],
    ["met5", 1.0, 400.0], ["met5", 1978.0, 400.0],
    ["met5", 1.0, 460.0], ["met5", 1978.0, 460.0],
    ["met5", 1.0, 520.0], ["met5", 1978.0, 520.0],
    ["met5", 1.0, 580.0], ["met5", 1978.0, 580.0],
    ["met5", 1.0, 640.0], ["met5", 1978.0, 640.0],
    ["met5", 1.0, 700.0], ["met5", 1978.0, 700.0],
    ["met5", 1.0, 760.0], ["met5", 1978.0, 760.0],
    ["met5", 1.0, 820.0], ["met5", 1978.0, 820.0],
    ["met5", 1.0, 880.0], ["met5", 1978.0, 880.0],
    ["met5", 1.0, 940.0], ["met5", 1978.0, 940.0],
    ["met5", 1.0, 1000.0], ["met5", 1978.0, 1000.0],
    ["met5", 1.0, 1060.0], ["met5", 1978.0, 1060.0],
    ["met5", 1.0, 1120.0], ["met5", 1978.0, 1120.0],
    ["met5", 1.0, 1180.0], ["met5", 1978.0, 1180.0],
    ["met5", 1.0, 1240.0], ["met5", 1978.0, 1240.0],
    ["met5", 1.0, 1300.0], ["met5", 1978.0, 1300.0],
    ["met5", 1.0, 1360.0], ["met5", 1978.0, 1360.0],
    ["met5", 1.0, 1420.0], ["met5", 1978.0, 1420.0],
    ["met5", 1.0, 1480.0], ["met5", 1978.0, 1480.0],
    ["met5", 1.0, 1540.0], ["met5", 1978.0, 1540.0],
    ["met5", 1.0, 1600.0], ["met5", 1978.0, 1600.0],
    ["met5", 1.0, 1660.0], ["met5", 1978.0, 1660.0],
    ["met5", 1.0, 1720.0], ["met5", 1978.0, 1720.0],
    ["met5", 1.0, 1780.0], ["met5", 1978.0, 1780.0],
    ["met5", 1.0, 1840.0], ["met5", 1978.0, 1840.0],
    ["met5", 1.0, 1900.0], ["met5", 1978.0, 1900.0],
    ["met5", 1.0, 1960.0], ["met5", 1978.0, 1960.0],
    ["met5", 1.0, 2020.0], ["met5", 1978.0, 2020.0],
    ["met5", 1.0, 2080.0], ["met5", 1978.0, 2080.0],
    ["met5", 1.0, 2140.0], ["met5", 1978.0, 2140.0],
    ["met5", 1.0, 2200.0], ["met5", 1978.0, 2200.0],
    ["met5", 1.0, 2260.0], ["met5", 1978.0, 2260.0],
    ["met5", 1.0, 2320.0], ["met5", 1978.0, 2320.0],
    ["met5", 1.0, 2380.0], ["met5", 1978.0, 2380.0],
    ["met5", 1.0, 2440.0], ["met5", 1978.0, 2440.0],
    ["met5", 1.0, 2500.0], ["met5", 1978.0, 2500.0],
    ["met5", 1.0, 2560.0], ["met5", 1978.0, 2560.0],
    ["met5", 1.0, 2620.0], ["met5", 1978.0, 2620.0],
    ["met5", 1.0, 2680.0], ["met5", 1978.0, 2680.0],
    ["met5", 1.0, 2740.0], ["met5", 1978.0, 2740.0],
    ["met5", 1.0, 2800.0], ["met5", 1978.0, 2800.0],
    ["met5", 1.0, 2860.0], ["met5", 1978.0, 2860.0],
    ["met5", 1.0, 2920.0], ["met5", 1978.0, 2920.0],
]
sources.VGND = [
    ["met5", 1.0, 70.0], ["met5", 1978.0, 70.0],
    ["met5", 1.0, 130.0], ["met5", 1978.0, 130.0],
    ["met5", 1.0, 190.0], ["met5", 1978.0, 190.0],
    ["met5", 1.0, 250.0], ["met5", 1978.0, 250.0],
    ["met5", 1.0, 310.0], ["met5", 1978.0, 310.0],
    ["met5", 1.0, 370.0], ["met5", 1978.0, 370.0],
    ["met5", 1.0, 430.0], ["met5", 1978.0, 430.0],
    ["met5", 1.0, 490.0], ["met5", 1978.0, 490.0],
    ["met5", 1.0, 550.0], ["met5", 1978.0, 550.0],
    ["met5", 1.0, 610.0], ["met5", 1978.0, 610.0],
    ["met5", 1.0, 670.0], ["met5", 1978.0, 670.0],
    ["met5", 1.0, 730.0], ["met5", 1978.0, 730.0],
    ["met5", 1.0, 790.0], ["met5", 1978.0, 790.0],
    ["met5", 1.0, 850.0], ["met5", 1978.0, 850.0],
    ["met5", 1.0, 910.0], ["met5", 1978.0, 910.0],
    ["met5", 1.0, 970.0], ["met5", 1978.0, 970.0],
    ["met5", 1.0, 1030.0], ["met5", 1978.0, 1030.0],
    ["met5", 1.0, 1090.0], ["met5", 1978.0, 1090.0],
    ["met5", 1.0, 1150.0], ["met5", 1978.0, 1150.0],
    ["met5", 1.0, 1210.0], ["met5", 1978.0, 1210.0],
    ["met5", 1.0, 1270.0], ["met5", 1978.0, 1270.0],
    ["met5", 1.0, 1330.0], ["met5", 1978.0, 1330.0],
    ["met5", 1.0, 1390.0], ["met5", 1978.0, 1390.0],
    ["met5", 1.0, 1450.0], ["met5", 1978.0, 1450.0],
    ["met5", 1.0, 1510.0], ["met5", 1978.0, 1510.0],
    ["met5", 1.0, 1570.0], ["met5", 1978.0, 1570.0],
    ["met5", 1.0, 1630.0], ["met5", 1978.0, 1630.0],
    ["met5", 1.0, 1690.0], ["met5", 1978.0, 1690.0],
    ["met5", 1.0, 1750.0], ["met5", 1978.0, 1750.0],
    ["met5", 1.0, 1810.0], ["met5", 1978.0, 1810.0],
    ["met5", 1.0, 1870.0], ["met5", 1978.0, 1870.0],
    ["met5", 1.0, 1930.0], ["met5", 1978.0, 1930.0],
    ["met5", 1.0, 1990.0], ["met5", 1978.0, 1990.0],
    ["met5", 1.0, 2050.0], ["met5", 1978.0, 2050.0],
    ["met5", 1.0, 2110.0], ["met5", 1978.0, 2110.0],
    ["met5", 1.0, 2170.0], ["met5", 1978.0, 2170.0],
    ["met5", 1.0, 2230.0], ["met5", 1978.0, 2230.0],
    ["met5", 1.0, 2290.0], ["met5", 1978.0, 2290.0],
    ["met5", 1.0, 2350.0], ["met5", 1978.0, 2350.0],
    ["met5", 1.0, 2410.0], ["met5", 1978.0, 2410.0],
    ["met5", 1.0, 2470.0], ["met5", 1978.0, 2470.0],
    ["met5", 1.0, 2530.0], ["met5", 1978.0, 2530.0],
    ["met5", 1.0, 2590.0], ["met5", 1978.0, 2590.0],
    ["met5", 1.0, 2650.0], ["met5", 1978.0, 2650.0],
    ["met5", 1.0, 2710.0], ["met5", 1978.0, 2710.0],
    ["met5", 1.0, 2770.0], ["met5", 1978.0, 2770.0],
    ["met5", 1.0, 2830.0], ["met5", 1978.0, 2830.0],
    ["met5", 1.0, 2890.0], ["met5", 1978.0, 2890.0],
]
