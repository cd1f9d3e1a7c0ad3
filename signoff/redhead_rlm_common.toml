# ------------------------------------------------------------------------------
# redhead_rlm_common.toml    Sign-off settings shared by every level
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan ports have no budget in the specification. These are the project's own,
# 40% of each chain's clock, and 40% of the 100 MHz period for every port in
# shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The grid macro is named by each level's configuration.
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# In shift every flip-flop loads its scan input, so the synchronizer stages are
# fed by the chains. Shift timing holds these paths to the same bound as in
# functional mode.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn", "u_apb.req_p*", "u_apb.crst_ack_p*", "u_apb.ack_c*",
          "u_apb.crst_flag*", "u_apb.addr_p*", "u_apb.wdata_p*", "u_apb.write_p*",
          "u_apb.rdata_c*", "u_apb.err_c*"]
reason = "scan shift passes through the synchronizers"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "outside reset pins, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_apb.req_p*", "u_apb.crst_ack_p*", "u_apb.ack_c*", "u_apb.crst_flag*"]
reason = "request, acknowledge and reset-state levels of the four-phase APB handshake"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_apb.addr_p*", "u_apb.wdata_p*", "u_apb.write_p*"]
reason = "APB transfer fields, held while the request is high and copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_apb.rdata_c*", "u_apb.err_c*"]
reason = "read word and error, held while the acknowledge is high and taken once the synchronized acknowledge is seen"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the byte offset of the APB address is ignored (interface specification, section 1)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flip-flop for a scan flip-flop, stitches sixteen chains after global placement and reorders each chain by clock leaf after the clock tree"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Goals of releases 2.0 and 2.1
# ------------------------------------------------------------------------------

# Release 1.0 gave 64.3 mW and 10,817 um2 (run r11). Release 2.0 held cell area
# to 10,300 um2; release 2.1 adds pipeline registers at 833 ps and may take up
# to release 1.0's area. The hold-buffer goals are judged by make
# check-targets.
[[goal]]
figure = "power_mw"
max    = 52.0

[[goal]]
figure = "cell_area_um2"
max    = 10817

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "rlm_addr_gen"
text   = ["{3'd3, 2'd1}: rbs_per_bundle"]
reason = """A bundle of three REGs is legal only in a three-symbol CORESET, and a non-interleaved one always
has six (interface specification, section 6), so EV_PUSH refuses every evaluation that would bring bundle size 3
with one symbol to the walk."""

[[coverage.exclude]]
module = "rlm_apb_bridge"
text   = ["end else if (!ack_s) begin"]
reason = """The acknowledge of the previous transfer is always low again when the next one reaches P_ISSUE.
The request falls at the pclk edge that raises PREADY. Within four clk edges (3.3 ns at 833 ps) the request
synchronizer drops and the acknowledge follows it, before the next pclk edge 5 ns later. The earliest following
setup phase is in P_ISSUE two pclk edges after that, when ack_s already reads 0."""

[[coverage.exclude]]
module = "rlm_apb_bridge"
text   = ["pslverr_p <= ack_s ? err_c : 1'b1;", "prdata_p <= ack_s ? rdata_c : '0;"]
reason = """These arms serve an acknowledge synchronizer that resolves one pclk cycle later than the reset-flag
synchronizer. The acknowledge can rise only at or before the clk edge that sets the reset flag, because that
reset also returns the clk half to C_IDLE. In simulation both synchronizers sample the two levels on the same pclk
edge, so ack_s is never behind crst_flag_s, and P_WAIT takes the acknowledge first."""

[[coverage.exclude]]
module = "rlm_candidate"
text   = ["effective[9] ? 9'h1ff"]
reason = """JINV_LUT holds no entry above 366 (rtl/rlm_tables_pkg.sv, and the block specification, section
3.5), so bit 9 of the effective SINR is always 0."""

[[coverage.exclude]]
module = "rlm_cce_accum"
text   = ["else if (run_total[g][17])"]
reason = """A run adds the windows of one CCE only, and a CCE sum cannot exceed 72 x 1023 = 73,656 (block
specification, section 3.4), which is below 2^17 = 131,072."""

[[coverage.exclude]]
module = "rlm_cce_accum"
text   = ["if (rd_cce < CCE_BITS'(ENTRIES)) begin"]
reason = """The candidate engine loads rd_cce with the first CCE of a block, L_a times a position below C_a,
and steps it only to the last CCE of that block. Since L_a C_a <= N_CCE <= 42, rd_cce never exceeds 41."""

[[coverage.exclude]]
module = "rlm_est_ls"
text   = ["return rounded[16] ? 16'h8000"]
reason = """Only the negative clamp is unreached. With 16-bit samples and signs of +1 or -1 the smallest sum is
-32,768 - 32,768 = -65,536, which halves to -32,768 and fits in 16 bits."""

[[coverage.exclude]]
module = "rlm_sinr_lane"
text   = ["if (value > 14'sd2047)", "else if (value < -14'sd2048)"]
reason = """Neither clamp of sat12 can act. The sum over the reference pairs is at most 2 x 65,535^2 < 2^33 times
its count, so noise_log lies between -351 and 1,025. LOG2(P) is at most 480 and 64e at most 960 even for a
4-bit exponent of 15, so L lies between -1,025 and 1,791. Lg is L less a loss between 0 and max(L, 0) + 64,
because LNPg is unsigned and PHI_LUT is at most 32, so it lies between -1,089 and 1,791."""
