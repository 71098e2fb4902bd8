include = "signoff/pcd_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pcd_slice/synth/pcd_slice.v"
odb = "build/pcd_slice/final/pcd_slice.odb"
gds = "build/pcd_slice/final/pcd_slice.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/pcd_slice.func.sdc", "constraints/pcd_slice.derate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcd_slice.shift.sdc", "constraints/pcd_slice.derate.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
# Bump sites at a 50 um pitch for each rail: the crossings of the M9 and M8 straps of
# the chip grid (flow settings, chip_strap), one feed point a bump.
sources.VDD = [["M9", 17.86, 17.86], ["M9", 17.86, 67.86], ["M9", 17.86, 117.86], ["M9", 17.86, 167.86], ["M9", 67.86, 17.86], ["M9", 67.86, 67.86], ["M9", 67.86, 117.86], ["M9", 67.86, 167.86], ["M9", 117.86, 17.86], ["M9", 117.86, 67.86], ["M9", 117.86, 117.86], ["M9", 117.86, 167.86]]
sources.VSS = [["M9", 14.66, 14.66], ["M9", 14.66, 64.66], ["M9", 14.66, 114.66], ["M9", 14.66, 164.66], ["M9", 64.66, 14.66], ["M9", 64.66, 64.66], ["M9", 64.66, 114.66], ["M9", 64.66, 164.66], ["M9", 114.66, 14.66], ["M9", 114.66, 64.66], ["M9", 114.66, 114.66], ["M9", 114.66, 164.66]]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[3]"]
reason = "word addresses only, protection is ignored, and byte lane 3 holds no field (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access from apb_psel in the setup phase and answers in the access phase, so the enable adds nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits outside the fields of CONFIG and SNAPSHOT"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.stage1_n", "u_clk_reset_sync.stage2_n"]
modes = ["func"]
reason = "compute reset pin, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset_sync.stage1_n", "u_pclk_reset_sync.stage2_n"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stage2_n", "u_pclk_reset_sync.stage2_n"]
reason = "each domain's reset state enters the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_request", "u_registers.config_acknowledge", "u_registers.snapshot_request", "u_registers.snapshot_acknowledge"]
reason = "toggle handshakes of the configuration update and the counter snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_registers.holding_enable", "u_registers.holding_iter_limit", "u_registers.holding_retry_limit"]
reason = "held in the APB holding register from the request toggle until the acknowledge returns; the clk shadow loads them three cycles after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snapshot_frames", "u_registers.snapshot_uncorrectable", "u_registers.snapshot_corrected_bits", "u_registers.snapshot_framing_errors"]
reason = "snapshot registers have no reset and change only in a copy cycle, which the clk side makes only for a request that APB sees pending; APB reads them only when the synchronized acknowledge shows no snapshot pending, and answers counter reads with zero from rst_n until the first snapshot after it"
