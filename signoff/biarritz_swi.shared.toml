# Biarritz-SWI sign-off settings that both revisions share: scan, memories,
# unread inputs, crossings and coverage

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
reason = "Loaded by the APB half on the pclk edge that raises the request, and taken by the register file only on the synchronized request, at least two pix_clk edges later; the set_max_delay of one pix_clk period between the clocks keeps their arrival inside that time."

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

# Coverage
[[coverage.exclude]]
module = "swi_remap"
text = ["issue_bin_index + 8'(lane) > LAST_BIN", "byte_ours[index] ? byte_value[index] : kept[index]", "if (word_ready) begin"]
reason = "With LANES = 4 every lane group starts at a multiple of four and fills exactly one row-buffer word, so no lane index passes bin 199, every byte of a packed word comes from its own group and every group completes a word. These arms serve LANES = 3, whose last group of a view holds two bins."
