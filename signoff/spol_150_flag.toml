# ---------------------------------------------------------------------------
# spol_150_flag.toml    Sign-off of the 150 MHz grade with the status bits
# ---------------------------------------------------------------------------

include  = ["signoff/spol_150.limits.toml", "signoff/spol_150_flag_power.toml"]
design   = "designs/spol_150_flag.json"
patience = 4

related_clocks = [["clk", "aclk"]]

# The extra rules run on one core and take over an hour on a die of this size;
# a release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[files]
synth = "build/spol_rfi_flag/1_synth/spol.v"
def   = "build/spol_150_flag_eco/final/spol.def"
gds   = "build/spol_150_flag_eco/final/spol.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spol_150_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spol_shift_capture.sdc"]

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# No metal-only change closed at 6.666 ns, so the status bits are a
# placement-frozen functional ECO on the grade's release 1.4 layout, by the
# method of release 1.4. Every start cell keeps its place and the clock
# tree keeps its cells, places and sinks, but for the cells listed below.
[frozen]
start  = "build/spol_150_mask_eco/final/spol.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gate of a replaced cone, swept (81)
  "eco_mask__129486_",
  "_103202_",
  "_103205_",
  "eco_mask__113188_",
  "eco_mask__121366_",
  "_123242_",
  "_103194_",
  "_086056_",
  "_103193_",
  "_103198_",
  "_103201_",
  "_103203_",
  "_103204_",
  "_113241_",
  "eco_mask__113086_",
  "eco_mask__113097_",
  "eco_mask__113184_",
  "eco_mask__113187_",
  "eco_mask__121368_",
  "rebuffer40466",
  "_086052_",
  "_086054_",
  "_086055_",
  "_086060_",
  "_086079_",
  "_086082_",
  "load_slew21275",
  "eco_mask__086068_",
  "eco_mask__086073_",
  "eco_mask__113032_",
  "eco_mask__113036_",
  "eco_mask__113183_",
  "eco_mask__113186_",
  "rebuffer40465",
  "_086053_",
  "_086057_",
  "_086059_",
  "_086069_",
  "_086080_",
  "load_slew21276",
  "load_slew21282",
  "load_slew21285",
  "eco_mask__085446_",
  "eco_mask__086064_",
  "eco_mask__086067_",
  "eco_mask__086071_",
  "eco_mask__086072_",
  "eco_mask__113031_",
  "eco_mask__113048_",
  "eco_mask__113055_",
  "eco_mask__113056_",
  "eco_mask__113057_",
  "eco_mask__113075_",
  "eco_mask__113182_",
  "eco_mask__113185_",
  "_086058_",
  "_086078_",
  "_086081_",
  "eco_mask__085422_",
  "eco_mask__085431_",
  "eco_mask__087083_",
  "eco_mask__113024_",
  "eco_mask__113051_",
  "eco_mask__113060_",
  "eco_mask__113070_",
  "rebuffer40455",
  "rebuffer40457",
  "rebuffer40458",
  "eco_mask__085432_",
  "eco_mask__085471_",
  "eco_mask__085671_",
  "eco_mask__113050_",
  "eco_mask__113074_",
  "rebuffer40436",
  "rebuffer40437",
  "rebuffer40461",
  "eco_mask__085430_",
  "eco_mask__086081_",
  "eco_mask__086088_",
  "rebuffer40460",
  "eco_mask__113069_",
  # new status register, a sink added to a clk leaf (4)
  "u_ctrl.stream_flagged[0]$_DFFE_PP0P_",
  "u_ctrl.stream_flagged[1]$_DFFE_PP0P_",
  "u_ctrl.stream_flagged[2]$_DFFE_PP0P_",
  "u_ctrl.stream_flagged[3]$_DFFE_PP0P_",
]
reason = "the ECO adds the status registers and sweeps the gates of the cones it replaces; the list is written by scripts/frozen_except.py from the ECO's own list of changes, which make compares with it before each run"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the byte offset inside a 32-bit word; every register and memory half is a whole word, and the interface ignores address bits 1 and 0"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are added by the layout flow after synthesis"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset from the pin"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assert, released through a two-stage spol_reset_sync in each clock domain"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "spol_fft_twiddle"
text   = [
            "9'd131 :", "9'd133 :", "9'd137 :", "9'd139 :", "9'd143 :", "9'd145 :",
            "9'd149 :", "9'd151 :", "9'd155 :", "9'd157 :", "9'd161 :", "9'd163 :",
            "9'd167 :", "9'd169 :", "9'd173 :", "9'd175 :", "9'd179 :", "9'd181 :",
            "9'd185 :", "9'd187 :", "9'd191 :", "9'd193 :", "9'd197 :", "9'd199 :",
            "9'd203 :", "9'd205 :", "9'd209 :", "9'd211 :", "9'd215 :", "9'd217 :",
            "9'd221 :", "9'd223 :", "9'd227 :", "9'd229 :", "9'd233 :", "9'd235 :",
            "9'd239 :", "9'd241 :", "9'd245 :", "9'd247 :", "9'd251 :", "9'd253 :",
            "9'd256 :", "9'd257 :", "9'd259 :", "9'd260 :", "9'd262 :", "9'd263 :",
            "9'd265 :", "9'd266 :", "9'd268 :", "9'd269 :", "9'd271 :", "9'd272 :",
            "9'd274 :", "9'd275 :", "9'd277 :", "9'd278 :", "9'd280 :", "9'd281 :",
            "9'd283 :", "9'd284 :", "9'd286 :", "9'd287 :", "9'd289 :", "9'd290 :",
            "9'd292 :", "9'd293 :", "9'd295 :", "9'd296 :", "9'd298 :", "9'd299 :",
            "9'd301 :", "9'd302 :", "9'd304 :", "9'd305 :", "9'd307 :", "9'd308 :",
            "9'd310 :", "9'd311 :", "9'd313 :", "9'd314 :", "9'd316 :", "9'd317 :",
            "9'd319 :", "9'd320 :", "9'd322 :", "9'd323 :", "9'd325 :", "9'd326 :",
            "9'd328 :", "9'd329 :", "9'd331 :", "9'd332 :", "9'd334 :", "9'd335 :",
            "9'd337 :", "9'd338 :", "9'd340 :", "9'd341 :", "9'd343 :", "9'd344 :",
            "9'd346 :", "9'd347 :", "9'd349 :", "9'd350 :", "9'd352 :", "9'd353 :",
            "9'd355 :", "9'd356 :", "9'd358 :", "9'd359 :", "9'd361 :", "9'd362 :",
            "9'd364 :", "9'd365 :", "9'd367 :", "9'd368 :", "9'd370 :", "9'd371 :",
            "9'd373 :", "9'd374 :", "9'd376 :", "9'd377 :", "9'd379 :", "9'd380 :",
            "9'd382 :", "9'd383 :", "default : {weight_re, weight_im}"
         ]
reason = "the multipliers address angle e*512/M with e = (q mod M/4)*r, r in (0, 2, 1, 3), for M = 512, 128 and 32, and angle 64 after stage 8; these 128 angles below 384 and the default are never addressed, and the table is generated whole from the twiddle formula"

[[coverage.exclude]]
module = "spol_crossmult"
text   = ["if (field[STOKES_WIDTH] != field[STOKES_WIDTH-1]) begin"]
reason = "W-bit parts give sums of magnitude at most 2^(2W), so the field above bit 2W-16 is at most 2^16 after rounding and never leaves the 18-bit range for any W from 12 to 16"

[[coverage.exclude]]
module = "spol_axil"
text   = ["default: begin"]
reason = "state is a 3-bit code with six values, each entered from a named state, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "spol_ctrl"
text   = ["if (state == RUN) begin"]
reason = "DRAIN ends within a few cycles of the last item of the drain spectrum, with the accumulator stepping on its own, so no later spectrum end meets DRAIN with plane_touch low"
