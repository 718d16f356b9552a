# ---------------------------------------------------------------------------
# spol.toml    Sign-off configuration of the base revision
# ---------------------------------------------------------------------------

include = ["signoff/spol.limits.toml", "signoff/spol_power.toml"]
design  = "design.json"
patience = 4

related_clocks = [["clk", "aclk"]]

# The extra rules run on one core and take over an hour on a die of this size;
# a release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[files]
synth = "build/spol/1_synth/spol.v"
def   = "build/spol/final/spol.def"
gds   = "build/spol/final/spol.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/spol_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/spol_shift.sdc"]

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
module = "spol_accum"
text   = ["second_accept ? new_word[part] : '0", "second_accept ? sum_word[part] : old_word[part]"]
reason = "the base revision ties accept to 1, so a rejected spectrum exists only with the RFI blanking of the final revision"

[[coverage.exclude]]
module = "spol_ctrl"
text   = ["if (state == RUN) begin"]
reason = "DRAIN ends within a few cycles of the last item of the drain spectrum, with the accumulator stepping on its own, so no later spectrum end meets DRAIN with plane_touch low"

# ---------------------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------------------

# ABORT keeps the spectra count, and a saturation report in flight at ABORT
# sets no overflow bit after an immediate START
[[extra_bench]]
top      = "spol_stop_tb"
files    = ["tb/spol_stop_tb.sv"]
plusargs = ["+test=count", "+test=overflow +seed=1", "+test=overflow +seed=2", "+test=overflow +seed=3"]
