include = "signoff/rqpg.limits.toml"
design = "design.json"

# the routed block has about 81,000 cells, so every tool gets twice its usual time
patience = 2

# the routed layout is final, or eco, eco_hold, eco_vt or eco_fix after the first to fourth ECO round (signoff run ... -D layout=eco_fix)
[vars]
layout = "final"

[files]
synth = "build/rqpg/results/asap7/rqpg/base/1_2_yosys.v"
odb = "build/rqpg/$layout.odb"
gds = "build/rqpg/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/rqpg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rqpg_shift.sdc"]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["pay_tkeep"]
reason = "a payload frame's length comes from its WQE, and the interface specification (Payload frames) leaves pay_tkeep unread"

[[allow]]
what = "unread_input"
names = ["fb_data[42]", "fb_data[43]", "fb_data[44]", "fb_data[45]", "fb_data[46]", "fb_data[47]", "fb_data[48]", "fb_data[49]", "fb_data[50]", "fb_data[51]", "fb_data[52]", "fb_data[53]", "fb_data[54]", "fb_data[55]", "fb_data[56]", "fb_data[57]", "fb_data[58]", "fb_data[59]", "fb_data[60]", "fb_data[61]", "fb_data[62]", "fb_data[63]"]
reason = "feedback bits 42 and 43 (congested, timed out) are read only by the final revision, and bits 63 to 44 are reserved and ignored (interface specification, Feedback)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after placement, and scan_en low selects their functional inputs"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "the reset synchronizers are not scanned, so shift sees the same reset structure as functional operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_toggle", "u_reg_bridge.register_running", "u_reg_bridge.core_ready", "u_reg_bridge.answer_toggle"]
gated_by = ["u_reset_sync_core.reset_stage", "u_reset_sync_reg.reset_stage"]
reason = "the request and answer toggles and each half's ready or running level cross the register bridge through two-stage synchronizers, whose first stages take the synchronous reset of their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_write", "u_reg_bridge.request_address", "u_reg_bridge.request_data", "u_reg_bridge.answer_data"]
reason = "the access fields and the read data are held stable until the far side has seen the toggle that qualifies them"

[power]
from_ns = "payload_gbps_window_start_ns"
to_ns = "payload_gbps_window_end_ns"

# shortfall of each macro's power at the workload against 3 mW (regfile) and 4 mW (staging)
macro_mw.fakeregfile_128x64 = 2.84
macro_mw.fakeram7_64x256 = 1.49

# 20 um bumps on a 40 um grid, VDD and VSS alternating, fed where their own M8 and M9 straps cross under a pad
sources.VDD = [
    ["M9", 3.098, 7.930], ["M9", 3.098, 12.930], ["M9", 3.098, 17.930], ["M9", 3.098, 22.930],
    ["M9", 8.098, 7.930], ["M9", 8.098, 12.930], ["M9", 8.098, 17.930], ["M9", 8.098, 22.930],
    ["M9", 13.098, 7.930], ["M9", 13.098, 12.930], ["M9", 13.098, 17.930], ["M9", 13.098, 22.930],
    ["M9", 18.098, 7.930], ["M9", 18.098, 12.930], ["M9", 18.098, 17.930], ["M9", 18.098, 22.930],
    ["M9", 3.098, 87.930], ["M9", 3.098, 92.930], ["M9", 3.098, 97.930], ["M9", 3.098, 102.930],
    ["M9", 8.098, 87.930], ["M9", 8.098, 92.930], ["M9", 8.098, 97.930], ["M9", 8.098, 102.930],
    ["M9", 13.098, 87.930], ["M9", 13.098, 92.930], ["M9", 13.098, 97.930], ["M9", 13.098, 102.930],
    ["M9", 18.098, 87.930], ["M9", 18.098, 92.930], ["M9", 18.098, 97.930], ["M9", 18.098, 102.930],
    ["M9", 43.098, 47.930], ["M9", 43.098, 52.930], ["M9", 43.098, 57.930], ["M9", 43.098, 62.930],
    ["M9", 48.098, 47.930], ["M9", 48.098, 52.930], ["M9", 48.098, 57.930], ["M9", 48.098, 62.930],
    ["M9", 53.098, 47.930], ["M9", 53.098, 52.930], ["M9", 53.098, 57.930], ["M9", 53.098, 62.930],
    ["M9", 58.098, 47.930], ["M9", 58.098, 52.930], ["M9", 58.098, 57.930], ["M9", 58.098, 62.930],
    ["M9", 43.098, 127.930], ["M9", 43.098, 132.930], ["M9", 43.098, 137.930], ["M9", 43.098, 142.930],
    ["M9", 48.098, 127.930], ["M9", 48.098, 132.930], ["M9", 48.098, 137.930], ["M9", 48.098, 142.930],
    ["M9", 53.098, 127.930], ["M9", 53.098, 132.930], ["M9", 53.098, 137.930], ["M9", 53.098, 142.930],
    ["M9", 58.098, 127.930], ["M9", 58.098, 132.930], ["M9", 58.098, 137.930], ["M9", 58.098, 142.930],
    ["M9", 83.098, 7.930], ["M9", 83.098, 12.930], ["M9", 83.098, 17.930], ["M9", 83.098, 22.930],
    ["M9", 88.098, 7.930], ["M9", 88.098, 12.930], ["M9", 88.098, 17.930], ["M9", 88.098, 22.930],
    ["M9", 93.098, 7.930], ["M9", 93.098, 12.930], ["M9", 93.098, 17.930], ["M9", 93.098, 22.930],
    ["M9", 98.098, 7.930], ["M9", 98.098, 12.930], ["M9", 98.098, 17.930], ["M9", 98.098, 22.930],
    ["M9", 83.098, 87.930], ["M9", 83.098, 92.930], ["M9", 83.098, 97.930], ["M9", 83.098, 102.930],
    ["M9", 88.098, 87.930], ["M9", 88.098, 92.930], ["M9", 88.098, 97.930], ["M9", 88.098, 102.930],
    ["M9", 93.098, 87.930], ["M9", 93.098, 92.930], ["M9", 93.098, 97.930], ["M9", 93.098, 102.930],
    ["M9", 98.098, 87.930], ["M9", 98.098, 92.930], ["M9", 98.098, 97.930], ["M9", 98.098, 102.930],
    ["M9", 123.098, 47.930], ["M9", 123.098, 52.930], ["M9", 123.098, 57.930], ["M9", 123.098, 62.930],
    ["M9", 128.098, 47.930], ["M9", 128.098, 52.930], ["M9", 128.098, 57.930], ["M9", 128.098, 62.930],
    ["M9", 133.098, 47.930], ["M9", 133.098, 52.930], ["M9", 133.098, 57.930], ["M9", 133.098, 62.930],
    ["M9", 138.098, 47.930], ["M9", 138.098, 52.930], ["M9", 138.098, 57.930], ["M9", 138.098, 62.930],
    ["M9", 123.098, 127.930], ["M9", 123.098, 132.930], ["M9", 123.098, 137.930], ["M9", 123.098, 142.930],
    ["M9", 128.098, 127.930], ["M9", 128.098, 132.930], ["M9", 128.098, 137.930], ["M9", 128.098, 142.930],
    ["M9", 133.098, 127.930], ["M9", 133.098, 132.930], ["M9", 133.098, 137.930], ["M9", 133.098, 142.930],
    ["M9", 138.098, 127.930], ["M9", 138.098, 132.930], ["M9", 138.098, 137.930], ["M9", 138.098, 142.930],
    ["M9", 163.098, 7.930], ["M9", 163.098, 12.930], ["M9", 163.098, 17.930], ["M9", 163.098, 22.930],
    ["M9", 168.098, 7.930], ["M9", 168.098, 12.930], ["M9", 168.098, 17.930], ["M9", 168.098, 22.930],
    ["M9", 173.098, 7.930], ["M9", 173.098, 12.930], ["M9", 173.098, 17.930], ["M9", 173.098, 22.930],
    ["M9", 178.098, 7.930], ["M9", 178.098, 12.930], ["M9", 178.098, 17.930], ["M9", 178.098, 22.930],
    ["M9", 163.098, 87.930], ["M9", 163.098, 92.930], ["M9", 163.098, 97.930], ["M9", 163.098, 102.930],
    ["M9", 168.098, 87.930], ["M9", 168.098, 92.930], ["M9", 168.098, 97.930], ["M9", 168.098, 102.930],
    ["M9", 173.098, 87.930], ["M9", 173.098, 92.930], ["M9", 173.098, 97.930], ["M9", 173.098, 102.930],
    ["M9", 178.098, 87.930], ["M9", 178.098, 92.930], ["M9", 178.098, 97.930], ["M9", 178.098, 102.930],
    ["M9", 203.098, 47.930], ["M9", 203.098, 52.930], ["M9", 203.098, 57.930], ["M9", 203.098, 62.930],
    ["M9", 208.098, 47.930], ["M9", 208.098, 52.930], ["M9", 208.098, 57.930], ["M9", 208.098, 62.930],
    ["M9", 213.098, 47.930], ["M9", 213.098, 52.930], ["M9", 213.098, 57.930], ["M9", 213.098, 62.930],
    ["M9", 218.098, 47.930], ["M9", 218.098, 52.930], ["M9", 218.098, 57.930], ["M9", 218.098, 62.930],
    ["M9", 203.098, 127.930], ["M9", 203.098, 132.930], ["M9", 203.098, 137.930], ["M9", 203.098, 142.930],
    ["M9", 208.098, 127.930], ["M9", 208.098, 132.930], ["M9", 208.098, 137.930], ["M9", 208.098, 142.930],
    ["M9", 213.098, 127.930], ["M9", 213.098, 132.930], ["M9", 213.098, 137.930], ["M9", 213.098, 142.930],
    ["M9", 218.098, 127.930], ["M9", 218.098, 132.930], ["M9", 218.098, 137.930], ["M9", 218.098, 142.930],
    ["M9", 243.098, 7.930], ["M9", 243.098, 12.930], ["M9", 243.098, 17.930], ["M9", 243.098, 22.930],
    ["M9", 248.098, 7.930], ["M9", 248.098, 12.930], ["M9", 248.098, 17.930], ["M9", 248.098, 22.930],
    ["M9", 253.098, 7.930], ["M9", 253.098, 12.930], ["M9", 253.098, 17.930], ["M9", 253.098, 22.930],
    ["M9", 258.098, 7.930], ["M9", 258.098, 12.930], ["M9", 258.098, 17.930], ["M9", 258.098, 22.930],
    ["M9", 243.098, 87.930], ["M9", 243.098, 92.930], ["M9", 243.098, 97.930], ["M9", 243.098, 102.930],
    ["M9", 248.098, 87.930], ["M9", 248.098, 92.930], ["M9", 248.098, 97.930], ["M9", 248.098, 102.930],
    ["M9", 253.098, 87.930], ["M9", 253.098, 92.930], ["M9", 253.098, 97.930], ["M9", 253.098, 102.930],
    ["M9", 258.098, 87.930], ["M9", 258.098, 92.930], ["M9", 258.098, 97.930], ["M9", 258.098, 102.930],
    ["M9", 283.098, 47.930], ["M9", 283.098, 52.930], ["M9", 283.098, 57.930], ["M9", 283.098, 62.930],
    ["M9", 288.098, 47.930], ["M9", 288.098, 52.930], ["M9", 288.098, 57.930], ["M9", 288.098, 62.930],
    ["M9", 293.098, 47.930], ["M9", 293.098, 52.930], ["M9", 293.098, 57.930], ["M9", 293.098, 62.930],
    ["M9", 298.098, 47.930], ["M9", 298.098, 52.930], ["M9", 298.098, 57.930], ["M9", 298.098, 62.930],
    ["M9", 283.098, 127.930], ["M9", 283.098, 132.930], ["M9", 283.098, 137.930], ["M9", 283.098, 142.930],
    ["M9", 288.098, 127.930], ["M9", 288.098, 132.930], ["M9", 288.098, 137.930], ["M9", 288.098, 142.930],
    ["M9", 293.098, 127.930], ["M9", 293.098, 132.930], ["M9", 293.098, 137.930], ["M9", 293.098, 142.930],
    ["M9", 298.098, 127.930], ["M9", 298.098, 132.930], ["M9", 298.098, 137.930], ["M9", 298.098, 142.930],
]
sources.VSS = [
    ["M9", 5.598, 50.430], ["M9", 5.598, 55.430], ["M9", 5.598, 60.430], ["M9", 5.598, 65.430],
    ["M9", 10.598, 50.430], ["M9", 10.598, 55.430], ["M9", 10.598, 60.430], ["M9", 10.598, 65.430],
    ["M9", 15.598, 50.430], ["M9", 15.598, 55.430], ["M9", 15.598, 60.430], ["M9", 15.598, 65.430],
    ["M9", 20.598, 50.430], ["M9", 20.598, 55.430], ["M9", 20.598, 60.430], ["M9", 20.598, 65.430],
    ["M9", 5.598, 130.430], ["M9", 5.598, 135.430], ["M9", 5.598, 140.430], ["M9", 5.598, 145.430],
    ["M9", 10.598, 130.430], ["M9", 10.598, 135.430], ["M9", 10.598, 140.430], ["M9", 10.598, 145.430],
    ["M9", 15.598, 130.430], ["M9", 15.598, 135.430], ["M9", 15.598, 140.430], ["M9", 15.598, 145.430],
    ["M9", 20.598, 130.430], ["M9", 20.598, 135.430], ["M9", 20.598, 140.430], ["M9", 20.598, 145.430],
    ["M9", 45.598, 10.430], ["M9", 45.598, 15.430], ["M9", 45.598, 20.430], ["M9", 45.598, 25.430],
    ["M9", 50.598, 10.430], ["M9", 50.598, 15.430], ["M9", 50.598, 20.430], ["M9", 50.598, 25.430],
    ["M9", 55.598, 10.430], ["M9", 55.598, 15.430], ["M9", 55.598, 20.430], ["M9", 55.598, 25.430],
    ["M9", 60.598, 10.430], ["M9", 60.598, 15.430], ["M9", 60.598, 20.430], ["M9", 60.598, 25.430],
    ["M9", 45.598, 90.430], ["M9", 45.598, 95.430], ["M9", 45.598, 100.430], ["M9", 45.598, 105.430],
    ["M9", 50.598, 90.430], ["M9", 50.598, 95.430], ["M9", 50.598, 100.430], ["M9", 50.598, 105.430],
    ["M9", 55.598, 90.430], ["M9", 55.598, 95.430], ["M9", 55.598, 100.430], ["M9", 55.598, 105.430],
    ["M9", 60.598, 90.430], ["M9", 60.598, 95.430], ["M9", 60.598, 100.430], ["M9", 60.598, 105.430],
    ["M9", 85.598, 50.430], ["M9", 85.598, 55.430], ["M9", 85.598, 60.430], ["M9", 85.598, 65.430],
    ["M9", 90.598, 50.430], ["M9", 90.598, 55.430], ["M9", 90.598, 60.430], ["M9", 90.598, 65.430],
    ["M9", 95.598, 50.430], ["M9", 95.598, 55.430], ["M9", 95.598, 60.430], ["M9", 95.598, 65.430],
    ["M9", 100.598, 50.430], ["M9", 100.598, 55.430], ["M9", 100.598, 60.430], ["M9", 100.598, 65.430],
    ["M9", 85.598, 130.430], ["M9", 85.598, 135.430], ["M9", 85.598, 140.430], ["M9", 85.598, 145.430],
    ["M9", 90.598, 130.430], ["M9", 90.598, 135.430], ["M9", 90.598, 140.430], ["M9", 90.598, 145.430],
    ["M9", 95.598, 130.430], ["M9", 95.598, 135.430], ["M9", 95.598, 140.430], ["M9", 95.598, 145.430],
    ["M9", 100.598, 130.430], ["M9", 100.598, 135.430], ["M9", 100.598, 140.430], ["M9", 100.598, 145.430],
    ["M9", 125.598, 10.430], ["M9", 125.598, 15.430], ["M9", 125.598, 20.430], ["M9", 125.598, 25.430],
    ["M9", 130.598, 10.430], ["M9", 130.598, 15.430], ["M9", 130.598, 20.430], ["M9", 130.598, 25.430],
    ["M9", 135.598, 10.430], ["M9", 135.598, 15.430], ["M9", 135.598, 20.430], ["M9", 135.598, 25.430],
    ["M9", 140.598, 10.430], ["M9", 140.598, 15.430], ["M9", 140.598, 20.430], ["M9", 140.598, 25.430],
    ["M9", 125.598, 90.430], ["M9", 125.598, 95.430], ["M9", 125.598, 100.430], ["M9", 125.598, 105.430],
    ["M9", 130.598, 90.430], ["M9", 130.598, 95.430], ["M9", 130.598, 100.430], ["M9", 130.598, 105.430],
    ["M9", 135.598, 90.430], ["M9", 135.598, 95.430], ["M9", 135.598, 100.430], ["M9", 135.598, 105.430],
    ["M9", 140.598, 90.430], ["M9", 140.598, 95.430], ["M9", 140.598, 100.430], ["M9", 140.598, 105.430],
    ["M9", 165.598, 50.430], ["M9", 165.598, 55.430], ["M9", 165.598, 60.430], ["M9", 165.598, 65.430],
    ["M9", 170.598, 50.430], ["M9", 170.598, 55.430], ["M9", 170.598, 60.430], ["M9", 170.598, 65.430],
    ["M9", 175.598, 50.430], ["M9", 175.598, 55.430], ["M9", 175.598, 60.430], ["M9", 175.598, 65.430],
    ["M9", 180.598, 50.430], ["M9", 180.598, 55.430], ["M9", 180.598, 60.430], ["M9", 180.598, 65.430],
    ["M9", 165.598, 130.430], ["M9", 165.598, 135.430], ["M9", 165.598, 140.430], ["M9", 165.598, 145.430],
    ["M9", 170.598, 130.430], ["M9", 170.598, 135.430], ["M9", 170.598, 140.430], ["M9", 170.598, 145.430],
    ["M9", 175.598, 130.430], ["M9", 175.598, 135.430], ["M9", 175.598, 140.430], ["M9", 175.598, 145.430],
    ["M9", 180.598, 130.430], ["M9", 180.598, 135.430], ["M9", 180.598, 140.430], ["M9", 180.598, 145.430],
    ["M9", 205.598, 10.430], ["M9", 205.598, 15.430], ["M9", 205.598, 20.430], ["M9", 205.598, 25.430],
    ["M9", 210.598, 10.430], ["M9", 210.598, 15.430], ["M9", 210.598, 20.430], ["M9", 210.598, 25.430],
    ["M9", 215.598, 10.430], ["M9", 215.598, 15.430], ["M9", 215.598, 20.430], ["M9", 215.598, 25.430],
    ["M9", 220.598, 10.430], ["M9", 220.598, 15.430], ["M9", 220.598, 20.430], ["M9", 220.598, 25.430],
    ["M9", 205.598, 90.430], ["M9", 205.598, 95.430], ["M9", 205.598, 100.430], ["M9", 205.598, 105.430],
    ["M9", 210.598, 90.430], ["M9", 210.598, 95.430], ["M9", 210.598, 100.430], ["M9", 210.598, 105.430],
    ["M9", 215.598, 90.430], ["M9", 215.598, 95.430], ["M9", 215.598, 100.430], ["M9", 215.598, 105.430],
    ["M9", 220.598, 90.430], ["M9", 220.598, 95.430], ["M9", 220.598, 100.430], ["M9", 220.598, 105.430],
    ["M9", 245.598, 50.430], ["M9", 245.598, 55.430], ["M9", 245.598, 60.430], ["M9", 245.598, 65.430],
    ["M9", 250.598, 50.430], ["M9", 250.598, 55.430], ["M9", 250.598, 60.430], ["M9", 250.598, 65.430],
    ["M9", 255.598, 50.430], ["M9", 255.598, 55.430], ["M9", 255.598, 60.430], ["M9", 255.598, 65.430],
    ["M9", 260.598, 50.430], ["M9", 260.598, 55.430], ["M9", 260.598, 60.430], ["M9", 260.598, 65.430],
    ["M9", 245.598, 130.430], ["M9", 245.598, 135.430], ["M9", 245.598, 140.430], ["M9", 245.598, 145.430],
    ["M9", 250.598, 130.430], ["M9", 250.598, 135.430], ["M9", 250.598, 140.430], ["M9", 250.598, 145.430],
    ["M9", 255.598, 130.430], ["M9", 255.598, 135.430], ["M9", 255.598, 140.430], ["M9", 255.598, 145.430],
    ["M9", 260.598, 130.430], ["M9", 260.598, 135.430], ["M9", 260.598, 140.430], ["M9", 260.598, 145.430],
    ["M9", 285.598, 10.430], ["M9", 285.598, 15.430], ["M9", 285.598, 20.430], ["M9", 285.598, 25.430],
    ["M9", 290.598, 10.430], ["M9", 290.598, 15.430], ["M9", 290.598, 20.430], ["M9", 290.598, 25.430],
    ["M9", 295.598, 10.430], ["M9", 295.598, 15.430], ["M9", 295.598, 20.430], ["M9", 295.598, 25.430],
    ["M9", 300.598, 10.430], ["M9", 300.598, 15.430], ["M9", 300.598, 20.430], ["M9", 300.598, 25.430],
    ["M9", 285.598, 90.430], ["M9", 285.598, 95.430], ["M9", 285.598, 100.430], ["M9", 285.598, 105.430],
    ["M9", 290.598, 90.430], ["M9", 290.598, 95.430], ["M9", 290.598, 100.430], ["M9", 290.598, 105.430],
    ["M9", 295.598, 90.430], ["M9", 295.598, 95.430], ["M9", 295.598, 100.430], ["M9", 295.598, 105.430],
    ["M9", 300.598, 90.430], ["M9", 300.598, 95.430], ["M9", 300.598, 100.430], ["M9", 300.598, 105.430],
]
