# Settings that every database of the block shares

# About 100,000 cells and 13 SRAMs in one level, so every tool gets twice its usual time
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/e5acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/e5acq_shift.sdc"]

# SRAMs, with antenna areas added to a run-time copy of each LEF
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, the end of their tables, which no cell meets. The SDC holds them to 0.5 ns instead"

# Scan ports in functional mode, which the specification leaves without a budget: they take the
# budgets of the north-edge links, so that nothing at the pins is left untimed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.7]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis, and scan_en and test_mode are low in functional use"

# Clock-domain crossings, all inside smp_fifo
[[crossing]]
scheme = "synchroniser"
from = ["*.write_gray*", "*.read_gray*"]
reason = "Gray-coded FIFO pointers, each bit into a two-stage sync_2ff of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["*.write_alive*", "*.read_hold*", "*.write_ack*"]
reason = "each side's reset level, and the write side's answer to the core's hold, into a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["*.word*.stored*"]
reason = "FIFO words, taken through a clock gate whose enable follows the synchronized write pointer"

# Outside resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets from the ports, and holds them inactive while shifting"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the other"

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "mixer"
text = ["if (v >= 18'sd65536) begin", "end else if (v < -18'sd61440) begin"]
reason = "4-bit inputs give pre-shift sums from -44,518 to 48,614 at every carrier phase (all 256 inputs over all 65,536 phases), so neither saturation limit is reached"

[[coverage.exclude]]
module = "mixer"
text = ["default: step_angle = 16'sd81;"]
reason = "step_angle is taken for stages 0 to 6 only, because z after the last stage is not used"

[[coverage.exclude]]
module = "detector"
text = ["default: begin"]
reason = "scan_state is only ever assigned the six codes SCAN_IDLE to SCAN_DONE"

[[coverage.exclude]]
module = "pm_engine"
text = ["end else if (window_cycles != 16'hFFFF) begin"]
reason = "a window ends within about 8,000 cycles, so the cycle count never reaches 0xFFFF"
